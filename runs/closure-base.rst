Closure of the base revision
============================

Runs P12 and T9 rebuild both levels on the frozen outline with the fixes
for the misses of P11 and T8 (``runs/closure-frozen.rst``). Every stage of
both runs used 7 threads, the count now pinned in the Makefile, so that two
levels fit side by side on the 15 cores and a rebuild repeats the figures
that ``runs/signoff.csv`` records. P11 and T8 had used 10 to 12.

Partition slew
--------------

P11 failed the slew limit at one repeater, 372 ps at SS against 320. The
input ``upd_delay[0]`` drove it straight from its pin, 145 um away. The
timing-driven global placer had already put that repeater on the net, and
``buffer_ports`` skips an input whose only load is a buffer. A listing of
the worst slew at every partition port of P11 (flow extraction, SS):

.. list-table::
   :header-rows: 1

   * - port
     - worst load
     - slew (ps)
   * - ``upd_delay[0]``
     - ``wire85/A``
     - 372.2
   * - ``upd_delay[1]``
     - ``wire73/A``
     - 204.7
   * - ``upd_delay[13]``
     - ``hold11523/A``
     - 55.7
   * - every other input
     -
     - 47.6 or less
   * - every output
     -
     - 33.8 or less (``scan_out[5]``)

After global placement every input without a buffer within 10 um of its pin
now gets one there (16 in P12, all on ``upd_delay``), and the partition has
the top's 80 um wire limit, so that the long update wires to the delay lines
in the south corners are repeated. In P12 the worst port slew is 33.7 ps, at
``scan_out[5]``, and the worst on an input is below it.

Marking the port buffers dont_touch, tried first, stopped placement repair:
it could no longer buffer the net into an output buffer (RSZ-3006).

Partition names
---------------

The partition now has the top's names stage after detailed routing, which
maps the hierarchy dividers left in gated-clock cell and net names to
underscores, so that the SPEF reader can annotate every clock driver.

Partition ECO
-------------

P12 closed detailed routing with no violation and read -6.2 ps of setup at
SS on one endpoint (``g_stream[1].u_layer0/product_q_q[22]``) and +2.5 ps of
hold at FF on its own extraction. The ECO stage then failed to route its
changes three times:

- With a skew buffer on the capturing leaf and 7 hold buffers, the router
  started at 265 violations (196 M2 and 62 M1 spacing) and stopped in its
  third pass: ``[ERROR DRT-1231] Pin
  g_stream\[0\].u_discriminator/absolute\[2\]\[4\]$_DFF_P_/SE does not have
  access point``. That pin's net was untouched.
- Rerouting that net as well gave 522 violations and the same stop.
- Without the skew buffer, pin swaps fixed setup (+1.1 ps) and 5 hold
  buffers followed, but the router again began at 267 violations and stopped
  on the same pin.

The stage now keeps its routed input when its route fails or leaves a
violation, and it no longer touches clock nets; useful skew ends at global
route. P12's final database is therefore the routed one, with its 6.2 ps
setup miss, which stands in ``signoff/pending``. The cause of the spacing
violations that the incremental route starts from is not known yet.

.. list-table:: P12 by stage (SS unless marked)
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - note
   * - placement
     - +1.2
     -
     - 16 port buffers added
   * - clock tree, after repair
     - -1.5
     - +6.9 FF
     -
   * - global route, after repair
     - -20.8
     -
     - 22 leaves delayed, no overflow
   * - detailed route, extracted
     - -6.2
     - +2.5 FF (func)
     - 0 router violations
   * - ECO
     - -6.2
     - +2.5 FF
     - route failed, routed input kept

P12 sign-off
~~~~~~~~~~~~

``signoff run signoff/ulc_pair.toml --record`` on P12 (its stages as of
commit 926a40f) ends OPEN: 27 checks pass, and slack is open on the
pending row.
The slew check (electrical) passes, with 13 of 13 items, where P11 failed
it.

.. list-table::
   :header-rows: 1

   * - figure
     - P11
     - P12
   * - setup at SS
     - +4.3 ps
     - -6.2 ps
   * - hold at FF, SS
     - +5.2, +13.6 ps
     - +4.0, +7.8 ps
   * - worst data slew
     - 372 ps (fails)
     - passes
   * - port skew
     - 28 ps
     - 26.7 ps
   * - static IR drop
     - 0.39%
     - 0.385%
   * - utilisation
     - 47.06%
     - 47.29%

Worst setup path at SS (func)::

    Startpoint: g_stream[1].u_front.layer_y_q[1]$_DFF_P_
    Endpoint: g_stream[1].u_layer0/product_q_q[22]$_DFF_P_
      1.1358   data required time
     -1.1420   data arrival time

Worst hold path at FF (func)::

    Startpoint: g_stream[0].u_weights/weight0[3]$_DFF_P_
    Endpoint: g_stream[0].u_weights/g_effective[0].value[5]$_DFF_P_
      0.2030   data required time
     -0.2070   data arrival time (slack +4.0 ps)

Top
---

Scan chain ends
~~~~~~~~~~~~~~~

In T8 every chain ended on ``u_pair3``, 400 um east of the ``scan_out``
pins, and missed the 40% output budget in func mode by 22 ps (92 ps in flat
timing). Each chain now ends on the top flop nearest its ``scan_out`` pin,
after the four partitions. The link from ``u_pair3`` to that flop is timed in
shift mode only, where scan enable selects it.

Clock tree
~~~~~~~~~~

T8 delayed every leaf to the partitions' port-register latency with a chain
of BUFx4 on each leaf net: 996 buffers, up to eight a leaf, most of them in
the full west column. Legalisation then moved cells up to 47 um, port
registers included, and the worst configuration input path took 11 hold
buffers.
Two changes:

- In the first pass, every buffer or clock gate of the tree gets, ahead of
  its clock input, the delay that all leaves below it still need, so that a
  delay shared by a branch is built once. Later passes top up single leaves.
- The tree builder's repair of long clock wires is kept to LVT buffers. In
  T8 it used BUFx16f SLVT buffers on the west branch, whose delay follows
  the corner otherwise than the LVT chains that balance the leaves: the
  configuration port registers were then 68 ps later than the mean at FF.

.. list-table::
   :header-rows: 1

   * - tree step
     - T8
     - T9
   * - delay buffers (shared)
     - 996 (0)
     - 537 (269)
   * - leaf latency after the passes, SS
     - 502 to 545 ps
     - 504 to 544 ps
   * - hold buffers from the tree step's repair
     - 6,278
     - 5,235
   * - cells after the tree step
     - 22,672
     - 21,168

The hold repair still adds about 5,000 buffers. Their cause is not settled:
at FF the branches whose latency is mostly wire and those that are mostly
chain buffers no longer match once they are balanced at SS. The top's
``partition_port_latency`` setting (298.1 ps) is from P11; P12's port
registers read 290.9 ps at SS (305.4 ps with the derate), so T9 was aimed
7 ps early.

T9 by stage
~~~~~~~~~~~

T9 routed with no violation. On the flow's extraction it read -4.5 ps of
setup at SS on two loop-filter-to-phasor paths and +5.9 ps of hold at FF.
The ECO stage fixed setup with one threshold swap (+3.8 ps), but its route
stopped like the partition's, on a scan flop's enable pin that the ECO had
not touched: ``[ERROR DRT-1231] Pin u_layer1/entry\[0\]\[24\]$_DFFE_PP_/SE
does not have access point``, after passes at 208 to 244 violations. The
routed input went on. Both levels' ECO routes now stop the same way, on a
scan enable pin; P11's and T8's had routed clean.

T9 sign-off
~~~~~~~~~~~

``signoff run signoff/ulc_top.toml --record`` on T9 ends FAIL: 26 checks
pass, clocks fails on port skew (it was not in the pending list when the run
started), and slack and levels are open.

.. list-table::
   :header-rows: 1

   * - figure
     - T8
     - T9
   * - setup at SS
     - -22.1 ps (``scan_out``, ``cfg_data``)
     - -4.5 ps (loop filter to phasor)
   * - hold, worst
     - +3.6 ps
     - +2.2 ps (TT), +4.7 FF, +6.8 SS
   * - port skew at SS
     - 42 ps (passes)
     - 50.3 ps against 44.45 (fails)
   * - own clock report, port registers SS / TT / FF
     - ±41.8 / 27.6 / 22.2 ps
     - ±43.5 / 34.0 / 28.4 ps
   * - static IR drop
     - 0.93% VDD, 1.45% VSS
     - 1.45%
   * - placed cells
     - 23,642
     - 22,179

Worst setup path at SS (func)::

    Startpoint: u_loop/u_filter/emit_delay[5]$_DFF_P_
    Endpoint: u_loop/u_phasor/stage1_low[18]$_DFF_P_
     -0.0045   slack (VIOLATED)

Worst hold path (func, TT)::

    Startpoint: layer0_ready (input port)
    Endpoint: u_layer0/overflow$_SDFF_PP0_
      0.0022   slack (MET)

The scan chain ends and the configuration inputs now keep more than 4.7 ps
of setup: every path in the report's worst five is the phasor's. The port
skew got worse. The stream input registers in the south strip land earliest
(``sa_q_reg[32]`` at 403.8 ps against a mean of 454.1), which points at the
shared chain delays, whose first pass reached only 365 to 509 ps of the
519 ps target, and at the target itself, 7 ps early against P12. This is the
first of the attempts at the top's port-register spread; the next one aims
the leaves at P12's figure and measures each shared chain's delay instead of
counting 30 ps a buffer.

Own scripts on P12 and T9
~~~~~~~~~~~~~~~~~~~~~~~~~

- Scan shift passes on both levels with the new chain ends (top chains of
  2,350 to 2,355 cells).
- The four-state run passes on the RTL and fails on the netlists:
  ``scan_out[1] is x in cycle 8, 0 cycles after rst_n went high``.
- Flat timing fails (table in ``signoff/pending``); the worst hold paths
  are inside the levels, none across a partition boundary (+5.1 ps there).
- The partition's clock report passes at every corner; the top's fails at
  SS and TT.
- The target check passes: utilisation 47.29%, channels 5.976 to 6.024 um,
  SLVT 32.5% of the design, IR sum 1.31% on VDD and 1.84% on VSS.

Routed-database ECO, P13
------------------------

The ECO stage's route had stopped on P12 and T9 after passes at 200 to 270
violations. A reroute of P12 with no change at all gave the same count, so
the edits were not the cause. The router's report showed what the count
was: 257 of 258 were spacing violations of the clock trunks against the
VDD and VSS rails on M1 and M2, with gaps of 27 nm and more, which meet the
default spacing (18 nm) and break only the trunks' double-spacing rule::

    violation type: Metal Spacing
        srcs: net:clknet_0_g_stream\[0\].u_correlator.sums_clk net:VDD
        bbox = (23.3860, 127.7190) - (23.4230, 127.7460) on Layer M2

The first route had left these geometries and reported none. In the ECO
session the router kept ripping up around them, and in its third pass it
lost the access to a scan enable pin (DRT-1231, ``SE`` of an SDFHx1, whose
pin has an M2 strap along the cell edge), each time at the same flop.
Rerouting that one net stopped again at the same pin. The ECO stage now:

- takes the double-spacing rule off before its route (P13's first round:
  10, 1 and 0 violations in three passes);
- reroutes every net with a pin within a micron of a flop that loses its
  pin access, and routes again, at most three times (needed once, on the
  run before the rule change);
- reroutes the nets of a cell whose pins were swapped, and only the nets
  that changed of a cell that was rewired; a threshold swap keeps its wires.

The first P13 trial fixed the -6.2 ps with twelve pin swaps, which the
repair read on the old extraction as +7.3 ps. Routed, the endpoint read
-15.7 ps. The stage now meets a setup miss first by useful skew, one buffer
ahead of the capturing leaf where the paths that it launches keep 25 ps and
10 to spare, and no longer swaps pins. P13 took one skew buffer and seven
hold buffers and routed clean.

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction
     - P12
     - P13 trial (pin swaps)
     - P13
   * - setup at SS
     - -6.2 ps
     - -15.7 ps
     - +11.1 ps
   * - hold at FF, func
     - +2.5 ps
     - not read
     - +5.5 ps
   * - cells changed
     - 0
     - 22
     - 16
   * - router violations
     - 258 (route dropped)
     - 0
     - 0

A second ECO round on the routed result of the first now runs on the
partition, since the first reads its new clock wires as pin loads only. On
P13 it found nothing to repair and kept the database. The final stage's
own hold figure at FF, read with both corners in one session, was -7.8 ps,
while a session with the FF corner alone read +5.5 ps on the same
extraction, so the final report's FF hold is not used. The partition's
views came out byte-identical to those that T10 was built on.

Top, T10
--------

T10 is built on P13's views with three changes to the top's flow:

- Each ``scan_out`` is gated by ``scan_en`` at its driver (an AND2 beside
  the chain's last flop), as the RTL ties it low outside shift. The chain
  ends have no reset, so the ungated output was unknown after reset in the
  netlist's four-state run.
- The tree is aimed at P12's port-register latency (305.4 ps with the
  derate, against P11's 298.1).
- The ECO stage reads each leaf's mean latency on the extraction and moves
  a leaf that lies more than 20 ps from the mean of all registers by whole
  delay buffers of the measured delay: a chain at an early leaf, the last
  chain buffer taken out at a late one, where the paths that the leaf
  launches or captures keep the change and 5 ps.

The leaf moves were tried first on a copy of T9's routed database. On the
flow's extraction they brought the top's registers from 403.8 to 486.9 ps
at SS (T9, sign-off) to 435.0 to 471.0 ps, and its port registers to within
15.4 ps of their mean at SS and 17.2 ps at FF, against 43.5 and 28.4, with
setup at +14.5 ps and hold at +3.9 ps.

.. list-table::
   :header-rows: 1

   * - T10 by stage
     - figure
   * - tree step
     - 564 delay buffers (253 shared), leaves 549.9 to 585.5 ps estimated,
       3,175 hold buffers (T9: 5,235)
   * - detailed route
     - 2 violations left after 30 passes, M3 spacing against VSS in the
       west column (``net597``, ``net418``)
   * - ECO, first round
     - setup -4.8 ps and hold +6.9 ps at the start; 18 leaf chains added,
       8 chain buffers taken out, 2 skew buffers; leaves 487.4 to 562.6 ps
       before the moves (late, with the derate)
   * - after the first round, routed
     - setup -21.4 ps at SS (``u_loop/u_filter/stage2_delta[13]``), hold
       +3.1 ps SS and +3.4 ps FF (flow's extraction)

The two M3 violations of the detailed route stayed through every ECO
route: 30 passes, then a second route with the 174 nets around them
cleared (3 violations), then 15 passes. The ECO stage now lets up to three
router violations go on to the sign-off's DRC, which judges the layout,
and reports the count. The first round's leaf moves were judged without
their new wires, and routed they left the loop filter 21 ps short, so the
top runs the ECO stage a second time on the routed result, as the
partition does.

T10 sign-off
~~~~~~~~~~~~

``signoff run signoff/ulc_top.toml --record`` on T10 ends FAIL. Setup is
open (pending), and six checks fail that were not in the pending list when
the run started:

- structure, electrical, equiv and rtl, all at ``scan_out``: the gate stood
  behind the port buffer on a new net, and the netlist kept the port's old
  net too, so each ``scan_out`` had two drivers and a loop::

      fail drivers: 8 nets with drivers that can fight ...: scan_out[0], ...
      fail port_buffers: 8 ports meet logic with no buffer or pad between

  The flow now puts the gate on the port buffer's input, which keeps the
  buffer at the port and the port's net. That was checked on the netlist of
  T10's placed database only.
- clocks: port skew at FF 54.4 ps against 44.45. At SS the port registers
  lie within 24.2 ps of their mean (own report), but the leaf moves were
  judged at SS alone and leaves with long wires land late at FF (TT 37.8 ps,
  FF 45.2 ps in the own report). The moves need to be judged at both
  corners.
- routing: the two M3 violations of the detailed route, which the ECO stage
  of that commit let through. The stage refuses them again.

.. list-table::
   :header-rows: 1

   * - figure
     - T9
     - T10
   * - setup at SS
     - -4.5 ps
     - -21.4 ps (loop filter, 32 endpoints)
   * - port skew
     - 50.3 ps at SS (fails)
     - 54.4 ps at FF (fails), SS passes
   * - own clock report SS / TT / FF
     - ±43.5 / 34.0 / 28.4 ps
     - ±24.2 / 37.8 / 45.2 ps
   * - hold buffers from the tree step
     - 5,235
     - 3,175

Flat timing, the netlist four-state run and the target check's IR sum did
not run on T10 to a result: the first two stop on the double-driven
``scan_out`` nets. Scan shift ran on P13 alone and passes.

Top, T11
--------

T11 is T10's flow from the tree step on, at commit 119a8eb (tree, global
route and detailed route as built at 19c18e5, whose tree step first put the
``scan_out`` gate on the port buffer's input), with three changes to the
ECO stage:

- Leaves are judged at SS and FF together. Each leaf's mean latency is read
  at both corners (``report_arrival -scene``) against the mean of all
  registers at that corner, and the number of delay buffers, or the chain
  buffer taken out, is the one that brings the worse corner nearest the
  mean. Leaves whose wires make them early at SS and late at FF (the
  stream input registers along the south strip, up to -17 ps at SS and
  +36 ps at FF) are left alone, since no whole buffer brings them nearer.
- Each detailed route of the stage runs in an OpenROAD session of its own.
  In one session a second ``detailed_route`` kept the first one's result:
  on a copy of T10, T10's two M3 violations came back at the same
  coordinates after the flops under them had moved, and the same move
  routed clean in a new session (5 flops moved, 174 nets cleared, no
  violation).
- A violation against a supply via stack moves the cells whose pin of the
  net lies within a micron of it out from under the stack (a placement
  blockage over the stack while only those cells are legalised), and
  clears the nets around it. The top runs the stage twice, like the
  partition.

The first detailed route was killed by the kernel's out-of-memory handler
in its stubborn-tile passes (21 GB), while a revision ECO and a trial ran
beside it; it was started again alone and is the route below.

.. list-table::
   :header-rows: 1

   * - T11 by stage
     - figure
   * - tree step
     - 564 delay buffers (253 shared), leaves 549.9 to 585.5 ps estimated,
       3,175 hold buffers, 8 ``scan_out`` gates ahead of the port buffers
   * - global route
     - setup -82.7 ps before repair, +10.1 ps after; 166 hold buffers; no
       overflow
   * - detailed route
     - 1 violation after 30 passes: M3 spacing against the VSS via stack
       at (303.8, 200.36) um in the north strip (``net524``)
   * - ECO, first round
     - setup -10.1 ps and hold +6.3 ps at the start; leaves -46.7 to
       +28.5 ps about the mean at SS and -28.2 to +43.6 ps at FF; 15 delay
       buffers added, 14 chain buffers taken out, 4 skew buffers, 167
       threshold swaps, 5 hold buffers. The first route left the ``net524``
       violation; the retry moved three loop-filter flops
       (``queue_error[57..59]``) from under the stack, cleared 153 nets and
       routed clean
   * - ECO, second round
     - setup +6.5 ps and hold +0.4 ps at the start (routed first round);
       leaves -23.4 to +36.1 ps at SS and -20.7 to +36.1 ps at FF; 3 delay
       buffers added, 2 chain buffers taken out, 3 hold buffers; routed
       clean in one route
   * - final stage
     - setup +6.3 ps at SS, hold +9.6 ps at SS and +6.4 ps at FF (flow's
       extraction)

T11 sign-off
~~~~~~~~~~~~

A first ``signoff run signoff/ulc_top.toml --record`` on T11 found nothing
failing under the seven pending rows of the top (slack, clocks, structure,
electrical, equiv, rtl, routing), which the command fails as stale rows;
it was stopped, the rows were taken out, and the run was repeated:
**SIGNOFF PASS**, 29 checks (frozen, antenna, rebuilt, faults and record
not applicable). Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - T10
     - T11
   * - setup at SS
     - -21.4 ps
     - +6.3 ps, ``u_cfg_decoder/pcfg_entry[7]`` to ``u_pair3``
   * - hold
     - +2.8 ps
     - +6.4 ps at FF, ``u_timebase/index_history[7][2]`` to
       ``index_history[8][2]``; +9.1 ps at SS, ``layer1_ready`` to
       ``u_layer1/out_i[0]``
   * - port skew SS / TT / FF (limit 44.45)
     - fails at FF, 54.4 ps
     - 19.2 / 19.3 / 35.5 ps, ``sa_i_reg[16]`` at FF
   * - own clock report SS / TT / FF (limit 30)
     - ±24.2 / 37.8 / 45.2 ps
     - ±17.1 / 19.0 / 28.0 ps
   * - routing, structure, electrical, equiv, rtl
     - fail (scan_out drivers, 2 M3 violations)
     - pass
   * - IR drop VDD / VSS
     - 1.45% (worse rail)
     - 1.09% / 1.45%

Own scripts on P13 and T11: scan shift passes through every chain;
the clock report passes at every corner at both levels; ``check_targets``
passes (IR sum 1.46% VDD and 1.84% VSS, SLVT 32.5% of the design). Flat
timing passes hold in both modes and shift setup, and fails func setup at
SS at -19.2 ps on ``u_cfg_decoder/pcfg_entry[7]`` to
``u_pair3/pcfg_entry_reg[7]`` (and -1.7 ps on ``pcfg_data[8]``), the path
that the top's sign-off reads at +6.3 ps through the partition's timing
view; the 25 ps between the two is read below. The netlist four-state
run no longer stops on ``scan_out``; it failed on layer1 data unknown with
``layer1_valid`` high in cycle 323, the correlator sums' clear resolved
only pessimistically by the gate-level simulation, and passes since the
run seeds those sums (``tests/cases/four_state_unreset.txt``).

The 25 ps, read path by path (after T11)
----------------------------------------

On T11 at SS, the top's timing with P13's slow view and the flat timing of
both netlists agree up to the pin ``u_pair3/pcfg_entry[7]`` (arrival
1,050.3 ps) and at ``u_pair3/clk`` (1,063.9 ps). Inside the partition the
flat path takes 212.7 ps of data (six hold buffers and the input buffer)
and 223.1 ps of clock insertion, which with the flop's 16.1 ps setup make
an equivalent setup arc of +5.7 ps; the view's arc is -19.7 ps (falling
data), 25.4 ps lighter. With every derate taken off, the flat path gives
-16.1 ps against the same -19.7 ps: 21.8 ps of the difference are the 5%
late and early derates on the partition's internal data and clock paths,
which OpenSTA's ``write_timing_model`` leaves out of every arc by design
(it ignores ``set_timing_derate``, as it ignores port delays and loads),
and 3.6 ps are slews and loads. The launch clock passes the configuration
decoder's clock gate and three delay buffers (540.7 ps at the flop) and
splits from the capture clock at the ``clk`` port, so no common path
pessimism comes back.

A measured remedy, not built: per pin, the derated and the nominal slack
of the view's own session with zero port delays differ by 16.0 to 21.7 ps
for setup and 16.0 to 21.1 ps for hold on P13 at SS (``pcfg_entry[7]``
+20.6 and +19.9 ps). Added to the slow view's arcs, the top's timing of
T11 reads -14.3 ps on that path (flat timing -19.2 ps). A Liberty arc has
one table for both checks, so an output's clock-to-output can carry the
late allowance or the early one, not both; the choice, and a top built on
such views, are left for the next closure run.

C1: the partition rebuilt from an empty build folder
----------------------------------------------------

At commit 2c81650, in a clean worktree whose ``build`` is an empty folder,
``make gds-pair views-pair`` ran in 76 minutes on 7 threads, and
``signoff run signoff/ulc_pair.toml`` (not recorded) then ended **SIGNOFF
PASS**, 29 checks, its record check passing too: all 17 main figures lie
within 2% of P13's in ``runs/signoff.csv``. Setup +11.8 ps at SS (P13
+11.1), hold +5.8 ps (P13 +5.5); 142,474 cells with fill against 142,476.

Stage by stage against P13's own build, synthesis, floorplan, scan, power
grid, global placement and placement gave byte-identical files. The clock
tree stage differed: its closing detailed placement mirrored 14,609
instances against 14,610 (HPWL 190,385.8 um against 190,386.1), with the
same inputs by content and the same thread count, and every later stage
differs a little from there (the first ECO round started from -8.3 ps of
setup against -6.2). So a rebuild repeats the figures, not the bits. The
top was not rebuilt, since it needs about four hours more.

Worst paths of C1, func mode::

    SS setup  +11.8 ps  g_stream[1].u_layer0/product_i_i[1] -> g_stream[1].u_layer0/product_re[22]
    FF hold    +5.8 ps  g_stream[1].u_weights/weight1[18] -> g_stream[1].u_weights/g_effective[6].value[14]

T12: the top repaired against closure views
-------------------------------------------

T12 is T11 with its two ECO rounds run again (commit 1fd8979), on the same
routed database and P13's views; every stage before them is T11's. Each
round now measures, on its own extraction, the worst late and early slack
at every partition pin twice, once through the partition's timing view and
once flat through the partition's netlist and extraction
(``flow/scripts/boundary_slacks.tcl``), at SS and FF. The gap of each pin,
the largest over the four copies and never below zero, goes into a late
and an early copy of the view (``flow/scripts/gap_views.py``): the setup
and hold checks take the late and the early gap, a clock-to-output arc the
late gap in the late copy and minus the early gap in the early copy,
divided by the top's 5% derate, which the top applies to the view's arcs
too. The repair reads the late copy for max and the early one for min
paths (``read_liberty -max`` and ``-min``), so that an output's single
table no longer has to serve both. The hand-off views stay as written.

On T11's own extraction the flat slacks equal flat timing's
(``u_pair3/pcfg_entry[7]`` -19.22 ps, ``pcfg_data[8]`` -1.72 ps at SS), and
the closure views read no pin side more optimistic than flat (1,978 pin
sides at SS; ``pcfg_entry[7]`` reads -26.3 ps, since ``u_pair2``'s copy
has the larger gap). The largest gaps at SS are 54.6 ps late
(``tb_symbol_start``) and 36.6 ps early (``str_valid[0]``).

The first round started from -10.1 ps of setup and -4.2 ps of hold on the
closure views and changed 775 cells (183 threshold swaps, 29 hold buffers,
15 leaf moves, 4 useful-skew buffers); its route left one violation, which
the retry cleared. The second started from +8.5 ps and -4.2 ps and changed
99 cells. Setup is now repaired to 3 ps in the ECO stage.

``signoff run signoff/ulc_top.toml --record`` on T12: **SIGNOFF PASS**, 29
checks.

.. list-table::
   :header-rows: 1

   * - figure
     - T11
     - T12
   * - setup at SS (sign-off)
     - +6.3 ps
     - +11.0 ps
   * - hold (sign-off, FF)
     - +6.4 ps
     - +5.4 ps
   * - port skew at FF (sign-off)
     - 35.5 ps
     - 34.6 ps
   * - flat timing, func setup at SS
     - -19.2 ps
     - +8.3 ps
   * - flat timing, func hold at SS / FF
     - +2.3 / +2.0 ps
     - +5.8 / +2.0 ps
   * - IR drop, top
     - 1.45%
     - 1.45%

Worst paths of T12 in flat timing, func mode::

    SS setup  +8.3 ps  u_cfg_decoder/pcfg_entry[3] -> u_pair3/pcfg_entry_reg[3]
    SS hold   +5.8 ps  u_pair2/u_sum1.sum_q[8] -> u_adder_tree/pair_high[3][8]
    FF hold   +2.0 ps  u_pair1/g_stream[1].u_weights/u_rotator/product_i_re[13] -> raw_bank0[27] (inside the partition)
