Weight index queue (run R11)
============================

The stream weights' 16 raw entry slots and two rotators a stream (run R10,
``runs/weight-slots-r10.rst``) kept every symbol on its own entry through
any sequence of stops and starts, but took the partition from 45.46% to
52.29% at global placement, against the specification's 48% on the
outline fixed at RTL freeze.

Cause
-----

The slots held a whole raw entry (48 bits, both layers) for every symbol
that could be live, behind one clock gate each, with a 16-way read
multiplexer, and each stream rotated the selected slot's entry as each
sample was selected, which needed a second rotator at the closest starts.
Only the symbol's entry index has to wait: the table can be read at the
symbol's start. A weight packet that lands between a symbol's prefetch
and its start then reaches that symbol, where the slots gave it the entry
read at the prefetch; the plan's rule for a weight word 2 at the pins
states the new cycles. The bench's model treats an entry in use that is
written within 64 cycles of its symbol's start as a violation of the
specification's inputs, so no input that it allows tells the two apart.

Fix
---

- The weight table keeps the prefetched indices (``tb_weight_load``) in a
  queue of 11 slots, one clock gate each, and reads the SRAM at the oldest
  index seven cycles after the symbol's start is at the partition pins,
  five cycles ahead of its first sample. A prefetch enters the queue 15
  cycles before its symbol's start is at the pins, and starts are at
  least two cycles apart, so at most 11 indices wait.
- Each stream holds the entry that was read as rotator operands (wI, wQ
  and wI + wQ a layer, one clock gate) until the next symbol's read, and
  one rotator a layer rotates it every cycle by the phasor of the
  sample's delay tag.
- The rotator takes shared phasor operands (pr, pi - pr and pr + pi, in 12
  bits, since a phasor's parts lie within +-1023), forms three products,
  registers only their high bits and the carries of their low ten bits,
  and registers its rounded output. The weight register then adds I and Q
  from a register.
- The layer multiply uses three products, yI(wI + wQ), wQ(yI + yQ) and
  wI(yQ - yI), on sums that the layer copy of the interpolator output
  register and the weight register hold.

Every rounding is the plan's, bit for bit: the sums of the three products
equal those of the four.

Attempts
--------

Each row is a scratch run of the project's flow on ``ulc_pair`` from a
copy of the RTL, through synthesis, floorplan, scan, power grid and global
placement, with the floorplan check. Synthesis STA is OpenSTA at SS on
the synthesised netlist with ideal clocks.

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesis, um2 with SRAMs
     - cell area at the floorplan
     - utilisation at global placement
     - synthesis setup slack
   * - three raw banks (commit 01b4779, before the slots)
     - 8,243
     - 6,683.2 um2, 42.71%
     - 45.46%
     - not measured
   * - 16 raw entry slots (commit ec33fe5)
     - 9,502
     - 7,919.8 um2, 49.01%
     - 52.29%
     - +12 ps
   * - index queue, operands, four-product multiplies
     - 8,814
     - not run
     - not run
     - +45 ps
   * - and three-product layer multiply, 12-bit phasor sums
     - 8,314
     - 6,731.4 um2, 42.95%
     - 45.25%
     - not measured
   * - and the rotator's low-bit carries
     - 8,211
     - 6,628.8 um2, 42.43%
     - 45.30%
     - -307 ps (the weight's pre-add ran behind the rotator's rounding)
   * - and the rotator's output registered (commit b17746a, R11)
     - see below
     - 6,708.9 um2, 42.84%
     - 44.34% (the placer's figure)
     - not measured
   * - slots RTL with the flow's stock adder map (full and half adder
       cells)
     - 7,737
     - not run
     - not run
     - -355 ps (HAxp5 and FAx1 chains); rejected

Tests
-----

On commit b17746a, ``signoff run --only lock,design,bench`` passes on
``ulc_pair``, ``ulc_top``, ``ulc_pair_rev_c`` and ``ulc_top_rev_b`` (15 of
15 items each, with ``restart``, ``restart_limit`` and ``restart_burst``
in the twelve runs), and ``make restart-burst-bad-input`` fails as it
should on a weight table with ten index slots. The partition's mutants
catch 27 of 30 (two set aside) and 18 of 20 in the control draw, on the
base and on revision C, with the same five survivors as before
(``signoff/pending``).

Build
-----

R11 is ``make signoff`` from an empty folder at commit b17746a, started at
14:43 on 15 cores, each stage on 7 threads.

Stages of the partition (flow's figures; ``build/stage_times.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - 54,308 cells, 3,805 flops, cell area 6,708.9 um2, 42.84%
   * - global placement
     - 44.34% (placer); the floorplan check reads 45.47% and passes
   * - placement
     - setup +1.1 ps, hold -6.8 ps (ideal clocks)
   * - global route
     - no overflow; setup -5.6 ps at SS after repair (R10: -26.3 ps)
   * - detailed route
     - 28 minutes, clean
   * - ECO, two rounds
     - start setup +15.3 ps, hold +4.7 ps; round 1 adds hold buffers and
       one slew buffer, round 2 reads setup +15.4 ps, hold +10.0 ps and
       changes nothing

The first pass of the partition's sign-off (layout at commit b17746a)
failed electrical alone: 27 to 31 pins over the 320 ps slew limit (342
ps at SS, 370 ps at FF), the far loads of a BUFx10 that placement repair
had put ahead of the correlator sums' clear (71 loads). The ECO stage
then gained its slew step (commit ac74e1f), which gave the 31 pins a
BUFx4 at their centre, and the partition's stages from the ECO on and
the whole top ran again. The top had reached its detailed route; it was
stopped and started again on the new partition views.

Sign-off of the partition (layout at commit ac74e1f, bench and sign-off
steps at commit 1221b71): **SIGNOFF PASS**, 28 checks passed, setup
+15.4 ps at SS, hold +10.0 ps, 54,308 synthesised cells, cell area
7,520.9 um2, power 48.8 mW. ``--release`` on the same databases passed
too.

Revision C's partition (on the base partition of commit ac74e1f) failed
its first sign-off on clocks (slew 137.39 ps at TT against 60 at
``g_stream[1].u_front.corr_y_ovr``, 17 of 3,819 clock pins) and on
frozen (its exception list named R9's removed cells). Its patch step had
hung stream 1's seven new registers on the SRAM clock buffer's net
``clkbuf_sram_1_clk``, up to 128 um from its driver. Commit 16a2e59
passes over a leaf that clocks an SRAM (stream 1's registers then join
``clknet_leaf_77_clk_regs`` and ``clknet_leaf_16_clk_regs``, 29 to 80 um
from their drivers) and names R11's four removed cells.
