Vitosha-ULC integration notes
=============================

Vitosha-ULC is delivered as the block ``ulc_top`` with four copies of the
hardened partition ``ulc_pair`` inside. These notes say what the chip around
it must provide and in which order it brings the block up. Ports, packets and
registers are in the interface notes, formats and timing in the
specification.

The block is 465.156 by 216.81 um, and each partition 106.272 by 188.73 um.
The figures below come from run P13 for the partition, which the release
build R1 rebuilt byte for byte, and from run T11 for the top, each signed
off in its own recorded run of the sign-off command. The release build's
top (R1, release 1.0) has another clock tree from the same inputs: its
port registers lie within 22.2, 17.0 and 26.2 ps of their mean at SS, TT
and FF and the command's port skew reads 34.9 ps at FF, so clock figures
of the top below may differ from release 1.0's by a few picoseconds. The
README lists what is still open.

Clock, reset and test
---------------------

- One clock, ``clk``, at 1.125 GHz (889 ps), entering at the north centre.
  There are no generated clocks and no other clock domains.
- ``rst_n`` is asserted asynchronously and must stay low for at least 8 clock
  cycles, with the clock running. The logic leaves reset 6 cycles after
  ``rst_n`` rises, and the first configuration word that counts is at the pins
  5 cycles after it rises.
- ``scan_en`` is held at 0 in mission mode. In shift mode (100 MHz), eight
  chains run from ``scan_in[k]`` through the top's own flops and then through
  chain k of partitions 0 to 3 to ``scan_out[k]``. The scan flops have only an
  inverting output, so each chain segment inverts once for each flop; the flow
  writes the length and parity of every segment to ``scan_chains.txt`` beside
  the placed database.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The chip's tree ends at the ``clk`` pin, and the block's own tree is built
and frozen. The arrivals from that pin are measured with
``scripts/clock_report.tcl`` on the sign-off extraction of each run:

.. list-table:: Clock arrival from the block's ``clk`` pin (run T11), ps
   :header-rows: 1

   * - corner
     - all registers, min / mean / max
     - port registers, mean
     - port registers, furthest from the mean
     - partition ``clk`` pins
   * - SS
     - 477.2 / 501.0 / 521.4
     - 498.9
     - 17.1
     - 187.4 to 200.7
   * - TT
     - 364.0 / 379.3 / 398.6
     - 384.3
     - 19.0
     - 147.6 to 162.5
   * - FF
     - 288.9 / 308.6 / 344.1
     - 317.3
     - 28.0
     - 126.1 to 142.3

.. list-table:: Clock arrival from the partition's ``clk`` pin (run P13), ps
   :header-rows: 1

   * - corner
     - all registers, min / mean / max
     - port registers, mean
     - port registers, furthest from the mean
   * - SS
     - 260.6 / 288.0 / 318.5
     - 291.1
     - 23.7
   * - TT
     - 185.9 / 209.0 / 232.3
     - 212.6
     - 17.2
   * - FF
     - 145.5 / 166.3 / 185.7
     - 169.8
     - 13.3

The top's leaves are balanced at SS and FF together. Leaves with long wires
(the stream input registers along the south strip) lie early at SS and late
at FF, so the port registers spread more at FF (28.0 ps) than at SS
(17.1 ps); all three corners are within the 30 ps that the clock report
allows.

Port timing
-----------

Every functional input but the layer ready inputs is registered next to its
pin, and every output leaves a register. The budgets count from the mean clock
arrival at the port registers: 356 ps of input delay on ``sa_*``, 445 ps on
``cfg_*``, 400 ps on the ready inputs and on the layer outputs. Minimum delays
are 0. At SS that mean arrival is 498.9 ps after the edge at ``clk`` (run T11), and
the chip's registers at the interface must be balanced against it rather than
against the edge at the pin.

Modes
-----

The constraints select the mode by ``SIGNOFF_MODE``. The hand-off SDC files
have it resolved, one file a mode:

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - ``scan_en``
     - port budgets
   * - func
     - 889 ps
     - 0 (case analysis)
     - as above
   * - shift
     - 10 ns
     - 1 (case analysis)
     - as in func; scan ports 356 ps in and out

Without ``SIGNOFF_MODE`` the constraints give the flow's own mode, with
``scan_en`` free, which is not meant for the chip.

Pins
----

Streams enter on the south edge under the partition that they feed, layer
outputs leave on the north edge on either side of the clock pin (layer 0 to
the west), and packets, reset and scan arrive on the west edge.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - layer
   * - ``ulc_top``
     - south
     - 144 (``sa_*``)
     - M5
   * - ``ulc_top``
     - north
     - 71 (``layer*``, ``clk``)
     - M5
   * - ``ulc_top``
     - west
     - 52 (``cfg_*``, ``rst_n``, ``scan_*``)
     - M4
   * - ``ulc_pair``
     - south and north
     - 250
     - M5

The top routes signals on M2 to M7 and each partition on M2 to M6. The top's
abstract blocks M1 to M9 over the whole block, so the chip does not route
across it.

Power
-----

The block has one supply, ``VDD`` with ``VSS``. Its pins are the M9 straps of
the top's mesh, 1.6 um wide, with the straps of each net 21.6 um apart. The
partitions' rails end on M6 and are joined by the top's grid, so the chip
connects to M9 alone.

The IR-drop figures assume bumps of 16 um on every second M9 strap of each
net, 43.2 um apart across the block and 50 um apart along the straps, with
each VSS column 19.6 um east of a VDD column. That is 44 bumps a net, four
rows of eleven. The feed points are those in ``signoff/ulc_top_bumps.toml``, which
``make bumps`` writes from the top's grid. A sparser feed raises the drop.

The specification's 3% per rail is shared between the levels: 2.5% for the
top's grid and 0.5% for a partition's. Run T11 reads 1.09% on VDD and
1.45% on VSS at the top and run P13 0.385% in the partition, with 3 mW
counted for each SRAM.

SRAM views
----------

The 18 SRAMs (a ``fakeregfile_128x64`` delay line for each stream, a
``fakeram_256x64`` and a ``fakeram7_256x32`` weight table in each partition,
and two ``fakeram7_256x32`` pilot stores at the top) have a typical Liberty
view only. Every corner reads it, with a 10% cell-delay derate early and late.
Every figure that rests on an SRAM path, in the block's slow and fast views
too, is therefore an estimate. The SRAMs are abstracts with no layout, and
the GDS leaves their cells empty, so the chip's DRC and LVS need the real
memories' layouts in their place.

Hand-off views
--------------

``make handoff`` builds every view of the base and of both revisions under
``build/handoff/RELEASE/LEVEL``, with ``base``, ``rev_b`` and ``rev_c`` for
RELEASE. Revision B's partition is the base partition.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, with the partitions merged into the top
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF
   * - ``LEVEL.v``
     - netlist, without fill, decap and tap cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
   * - ``parasitics.txt``
     - where the SPEF was extracted

The timing views are written one corner a session, from the constraints
without a driving cell, since several corners in one session give the fast
view the slow clock-to-output. The top's views are new and are written the
same way as the partition's.

The timing views carry no on-chip-variation derate. OpenSTA's
``write_timing_model`` ignores ``set_timing_derate`` by design, so every arc
holds the block's internal paths at their nominal delays, while the
constraints derate cells and wires by 5% late and early. A path that
crosses the block's edge is therefore read lighter through the view than
through the flat netlists, by about 5% of the internal data path and the
internal clock insertion together: on the base, the configuration broadcast
to the east partition (``u_pair3``) reads +6.3 ps through the view and
-19.2 ps in flat timing at SS (``scripts/flat_timing.tcl``), 21.8 ps of the
25.4 ps between them from the derates (run T11). Measured pin by pin on the
routed top of run T12, the flat slack lies below the view's by up to
54.6 ps for setup (``tb_symbol_start``) and 36.6 ps for hold
(``str_valid[0]``) at SS, the worst of the four copies. Time paths across a
block's edge flat, or add that gap to its arcs. The top's own repairs do
the latter: they read a late and an early copy of each view with the gap
measured on the routed top (``flow/scripts/gap_views.py``), and flat
timing of the base passes since run T12.

The SPEF comes from the level's sign-off run when that run holds the same
netlist, and from the flow's final stage otherwise. ASAP7 has one set of
extraction rules, so the three corners carry the same extraction.

Revisions B and C
-----------------

Both revisions are ECOs on the routed base, and both ship. The ports, pin
places, outline and clock tree are those of the base at both levels, and each
revision's sign-off configuration holds them to that.

- Revision B clamps each delay update of the loop filter to an eighth of a
  sample. The clamp adds a filter stage, so the loop latency is 21 cycles
  (base 20, limit 24), and a delay preset reaches the partitions one cycle
  later than in the base. The sender must space two presets of one subarray
  at least 20 cycles apart (21 in the base).
- Revision C adds revision B's clamp and makes the correlators skip every
  interpolated sample with an overranged tap. The layer outputs are those of
  revision B, and the loop latency stays at 21.

The interface notes, sections Stream input and Partition ports, give the
cycle-level behaviour. Revision C changes the partition's netlist and views,
so its top reads the revision C partition. The clock and power figures above
are those of the base.

State of the revision databases (run R2, ``runs/release-1.0-r2.rst``,
which rebuilt the revisions after release 1.0 with a second repair round):
revision B's top and revision C's partition and top end SIGNOFF PASS, each
in its own recorded run, and ``make signoff`` builds their hand-off files.
The top's port registers lie within 20.8, 17.6 and 26.9 ps of their mean at
SS, TT and FF on revision B, and the command's port skew reads 34.4 ps at
FF there. Revision C's partition's port registers lie within 23.7, 17.2 and 13.3 ps of their mean, its top's as revision B's. Flat timing passes on both revisions (func
setup at SS: revision B +3.5 ps, revision C +5.1 ps). In release 1.0
(build R1) revision B's flat timing missed by 2.3 ps on the configuration
broadcast into ``u_pair3``; a hand-off taken from that release should time
that path flat.
