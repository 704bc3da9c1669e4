Vitosha-ULC integration notes
=============================

Vitosha-ULC is delivered as the block ``ulc_top`` with four copies of the
hardened partition ``ulc_pair`` inside. These notes say what the chip around
it must provide and in which order it brings the block up. Ports, packets and
registers are in the interface notes, formats and timing in the
specification.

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

Bring-up
--------

Configuration packets may be sent in any order while the timebase is
stopped. A usual sequence is:

1. timing (symbol length, pilot offset, length and period);
2. gains, threshold and carrier ratio;
3. weight entries (one packet an entry and partition) and pilot words (one
   packet a word, into the inactive bank), then a pilot bank swap;
4. delay presets for each subarray, if the skews are known;
5. the weight index and the timebase start.

The layer outputs then carry one sample a cycle on each layer, 46 cycles
after the start command's last word. A sink that holds ready low for more
than four cycles loses samples, which ``layer_overflow`` records.

Port timing
-----------

Every functional input but the layer ready inputs is registered next to its
pin, and every output leaves a register. The budgets count from the mean clock
arrival at the port registers: 356 ps of input delay on ``sa_*``, 445 ps on
``cfg_*``, 400 ps on the ready inputs and on the layer outputs. Minimum delays
are 0.

Pins
----

Streams enter on the south edge under the partition that they feed, layer
outputs leave on the north edge on either side of the clock pin (layer 0 to
the west), and packets, reset and scan arrive on the west edge. North and
south pins are on M5, west pins on M4. The block routes signals up to M7 and
its supply mesh is on M8 and M9.

Deliverables not yet built
--------------------------

The layout currently ends at placement. The clock trees, routing, GDS, the
partition's final LEF and Liberty abstracts, SPEF and the sign-off netlist
come with the first full pass, so no hand-off view exists yet.
