Revision ECO runs
=================

Each revision is built by make as an ECO on a routed base database (the
Makefile's ECO section, ``doc/revisions.rst``): the revision's RTL is
synthesised with the base's settings, the two netlists are compared into a
patch netlist, the patch is applied to a copy of the routed database,
timing is repaired again on the extraction with the clock tree untouched,
and the final stage writes the hand-off files. ``scripts/eco_cells.tcl``
counts what moved against the base. Figures below are from the named runs;
slack is the command's, on its own extraction.

RC-P1: revision C in the partition, on P13
------------------------------------------

Built by ``make eco-pair-c`` at commit e79b9ec (the ECO scripts as in
2109f1d) from P13's final database; ``signoff run
signoff/ulc_pair_rev_c.toml --record`` at the same tree, recorded at
commit 0054060.

- Patch: 14 new registers (the overrange flag pipeline, 2N + 3 = 7 a stream
  at order 2), 18 new gates, 2 base cells removed, 4 base pins moved; the
  new flops joined 12 existing clock leaves. Largest legalisation move
  1.92 um.
- Route: the patched database was routed again from its global routes
  (every wire cleared, guides kept), one attempt, no violation; the repair
  session read setup +12.3 ps and hold +5.7 ps and changed no cell.
- Cell count (``scripts/eco_cells.tcl`` against P13): 37 added, 2 removed,
  2 resized, 1 moved, 38 added or moved against the budget of 250; no
  clock-tree change, no sink moved to another leaf.
- Sign-off: **SIGNOFF PASS**, 29 checks (frozen: clock tree, pins, pin
  order and outline kept against P13, with the new flops listed under
  ``except``). Setup +12.3 ps at SS, hold +6.1 ps (FF), loop latency 21
  cycles (goal at most 24), 38 ECO cells (goal at most 250).
- Own scripts: scan shift through all eight chains of the final netlist
  passes; the clock report passes at SS, TT and FF (port registers within
  22.5, 16.2 and 14.8 ps of their mean, limit 30).

Worst paths, func mode (``timing/func/*/setup.rpt`` and ``hold.rpt`` of the
run)::

    SS setup  +12.3 ps  g_stream[1].u_layer0/product_i_i[1] -> g_stream[1].u_layer0/product_re[22]
    SS hold    +9.5 ps  g_stream[1].u_weights/u_rotator/product_i_re[13] -> g_stream[1].u_weights/raw_bank0[27]
    FF setup +344.9 ps  g_stream[1].u_front.layer_y_q[1] -> g_stream[1].u_layer0/product_q_q[22]
    FF hold    +6.1 ps  chips_pipe[43] -> chips_pipe[33]

RB-T1: revision B at the top, on T11
------------------------------------

A first build at commit 4f58498 (``make eco-top-b`` from T11's final
database) routed clean and passed the flow's own timing check (setup
+0.8 ps at SS, hold +5.6 ps at FF), with 125 cells added or moved. Its
sign-off run, stopped once these were read, failed on four counts:

- netlist, frozen, gatesim: the patch step named each tie net after its
  tie cell (``rev_b_tie_0``), and the sign-off's Yosys refuses a wire and a
  cell of one name; the eight tie nets also read as unannotated in
  parasitics;
- electrical: three new flops' SE pins at 332 ps against 320, at the far
  end of a long scan-enable net behind a BUFx16f;
- slack: hold at FF -3.4 ps on ``scan_in[0]`` to
  ``u_pilot_store/chip_word[7]`` (SI), which the flow's extraction read
  at +5.6 ps or more;
- clocks: port skew 47.1 ps at TT and 60.9 ps at FF against 44.45
  (``sa_i_reg[25]``), since the patch step had cleared and rerouted every
  wire, the clock tree's too (T11: 35.5 ps at FF).

The revision scripts were mended at their causes before the rebuild: the
patch step keeps the clock tree's wires (only the leaf nets that new flops
join are routed again) and takes the trunks' double-spacing rule off, as
the base's ECO stage does; the repair step renames any net that shares a
cell's name, gives the pins over the slew limit a buffer of their own, and
repairs hold to 10 ps. The repair step's route now reroutes only the
changed nets (the route that cleared every wire again had started from
6,472 violations). A trial of the repair on the first build's patch
renamed 9 nets, buffered the three SE pins (``eco_slew_0``) and added 75
hold buffers before it was stopped for the rebuild.

The rebuild at commit 823e9ab (``make eco-top-b gds-rev-b-top`` from T11's
final database) is RB-T1:

- Patch: 81 cells (14 new registers, 67 gates), 19 registers renamed
  (``stage2_delay`` to ``stage3_delay``, keeping their cells and leaves),
  307 base pins moved, 24 base cells removed, 10 of 34 spares reused, 9 tie
  cells; the new flops joined 4 existing clock leaves. Every signal wire was
  cleared and routed again from the updated guides, the clock tree's wires
  kept: 0 violations after 27 passes.
- Repair: setup -12.0 ps and hold -4.6 ps at the start; 9 tie nets renamed,
  the three SE pins over the slew limit buffered (``eco_slew_0``), 3
  threshold swaps, 85 hold buffers, 302 nets routed again, no violation.
  The flow's timing check then reads setup +4.5 ps at SS and hold +9.8 ps
  at FF.
- Cell count against T11: 189 added, 24 removed, 19 renamed, 3 resized,
  1 moved, 190 added or moved against the budget of 250; no clock-tree
  change, no sink moved to another leaf.

Sign-off of RB-T1 (``signoff run signoff/ulc_top_rev_b.toml --record``):
**SIGNOFF FAIL**, 24 checks pass; gatesim, equiv, rtl, power, ir and
clocks fail (all in ``signoff/pending``). The netlist now reads, and the
frozen check (clock tree, pins, pin order, outline against T11), slack,
electrical, routing, DRC, LVS, bench, coverage, mutants and the goals
(loop latency 21, 190 ECO cells) pass.

- equiv and rtl: 120 of 2,498 registers' next states differ from the
  revision's synthesised netlist and from its RTL, all of them
  ``u_loop.u_filter.g_state[s].integral_held`` for s = 1, 3, 4, 6 and 7
  (24 bits each), the register that holds the integral while an update is
  clamped. gatesim fails every bench run on the final netlist (layer
  outputs differ from the model from about cycle 1,060 of ``workload``),
  and power and ir cannot run, since their activity run is that bench.
  Whether the patch netlist or its application to the database is at
  fault is not traced.
- clocks: port skew 45.9 ps at FF against 44.45 (``sa_i_reg[16]``), T11
  35.5 ps; the own clock report reads ±32.2 / 32.7 / 38.0 ps at SS / TT /
  FF against T11's ±17.1 / 19.0 / 28.0.

Worst paths, func mode::

    SS setup  +6.6 ps  u_loop/u_filter/stage3_step[0] -> u_loop/u_filter/emit_delay[10]
    SS hold  +11.0 ps  u_pair2 -> u_adder_tree/pair_high[3][1]
    FF hold   +6.5 ps  scan_in[7] -> u_timebase/period_last[1]

Own scripts on RB-T1 (``make scripts-rev-b``): scan shift passes through
every chain; the netlist four-state run fails as on T11 (cycle 324); flat
timing fails func setup at SS at -15.8 ps on the configuration broadcast
to ``u_pair3``; the clock report fails at the top; the target check fails,
since the sign-off run has no IR figure (SLVT 18.3% at the top, 32.5% in
the design).

RC-T1: revision C at the top, on RB-T1
--------------------------------------

Built at commit 823e9ab (``make eco-top-c gds-rev-c-top``) from RB-T1's
final database with RC-P1's views. The top's patch is empty (its RTL is
revision B's); the repair step read setup +4.5 ps and hold +9.8 ps and
added 2 hold buffers to reach its 10 ps margin, routed clean. Cell count
against RB-T1: 2 added.

Sign-off of RC-T1 (``signoff run signoff/ulc_top_rev_c.toml --record``):
**SIGNOFF FAIL**, 24 checks pass; gatesim, equiv, rtl, power, ir and
clocks fail for the same reasons as RB-T1 (the same 120 ``integral_held``
registers; port skew 45.9 ps at FF). Setup +6.6 ps at SS, hold +5.6 ps at
FF; frozen (against RB-T1), DRC, LVS, routing, mutants and the goals pass.
The own scripts were not run on RC-T1: its top differs from RB-T1 by two
hold buffers and the partition's views, and it carries RB-T1's fault.

Both revision tops' misses point one way, not yet checked: revision B
changes the enable of each subarray's integral clock gate
(``integral_load``), and every register that differs sits behind one of
those gates.

RB-T2: revision B at the top, on T11, after the patch and route mends
---------------------------------------------------------------------

The causes of RB-T1's two misses, found before this build:

- The patch step matches a revision net to a base net by equal values
  over 1,024 random simulation words. Revision B's integral-gate enable
  needs the clamp to be off, that is, ten bits of ``stage2_delta`` equal
  while an update is valid, unskipped, unheld and of one subarray, which
  random words never reach. The revision's ``integral_load`` of subarrays
  1, 3, 4 and 6 therefore matched base nets that lack the clamp (the base
  enable), and subarray 7's gate enable was kept as it was: exactly the
  five subarrays that failed. Now a match, or a kept sink, whose revision
  cone reads a register that the base cone does not, is put to Yosys's SAT
  solver (both cones as one module, registers as free inputs, the sink's
  clock-gate enable as its care term) and taken only if proved. On
  revision B the solver refused the six matches and changed the gate
  enable of subarray 7: 87 patch cells (81 in RB-T1). On revision C's
  partition it proved the twelve accumulator bits that read the sum's top
  bit only in the revision's adder equal, and that patch is unchanged.
- Clearing every signal wire and routing the die again put new signal
  wires beside the clock trunks, whose spacing rule the step takes off: in
  RB-T1's sign-off extraction at FF the clock nets carried 1.228 pF
  against T11's 1.162 pF (``clknet_3_0_1_clk`` 28.3 to 38.1 fF), every
  register's clock came 12.4 ps later on the mean and 23 ps later at the
  worst, and the port registers spread to 45.9 ps. The patch step now
  routes only the nets that it touched, through the base ECO stage's route
  step (each detailed route in a session of its own, at most three).

Built at commit f83c961 (``make gds-rev-b-top`` from T11's final
database; the repair step as at f9fa7d2):

- Patch: 87 cells (14 new registers, 73 gates), 19 registers renamed, 309
  base pins moved, 25 base cells removed, 10 of 35 spares reused, 9 tie
  cells; the new flops joined 4 clock leaves. 596 nets routed again, clean
  in the first route (about 10 minutes, against 25 for the whole die).
- Repair: setup -25.2 ps and hold +1.2 ps at the start, on the clamp's new
  stage; 7 cells resized (5 by threshold voltage), 25 hold buffers, 107
  nets routed again. The repair's first route stopped on a scan enable pin
  without an access point (DRT-1231,
  ``u_timebase/g_copy[2].u_copy/tb_pilot_window``); the route step's retry
  cleared 242 nets around it and routed clean. The repair's own route now
  always goes through that step.

Sign-off of RB-T2 (``signoff run signoff/ulc_top_rev_b.toml --record``,
stopped after 22 checks, so nothing was recorded): equiv, rtl, clocks,
frozen, LVS, routing, electrical, bench, coverage and design pass; slack
fails by 0.6 ps at SS, ``u_loop/u_filter/stage3_step[8]`` to
``emit_delay[15]``, which the repair had read at +1.2 ps on its own
extraction. gatesim, power, ir, DRC, mutants and goals had not ended when
the run was stopped. The repair now repairs setup to 5 ps (RB-T3).

RC-P2: revision C in the partition, on P13, under the mended scripts
--------------------------------------------------------------------

Built at commit f83c961 (``make gds-rev-c-pair`` and the views) from P13's
final database, with the repair step as at f9fa7d2 and dd7ec11 (the
repair's database was built again under each and came out byte for byte
the same, so the final stage and the views stand). The patch is RC-P1's,
unchanged under the solver (twelve sums proved equal). The patch step
routed the 105 nets that it touched, clean in the first route. The repair
step read setup +11.1 ps and hold +5.8 ps, and brought hold to its 10 ps
margin with hold buffers (124 cells changed, 273 nets routed again, clean
in the first route); RC-P1's repair, with no hold margin yet, had changed
nothing.

Sign-off (``signoff run signoff/ulc_pair_rev_c.toml --record``):
**SIGNOFF PASS**, 29 checks. Setup +11.0 ps at SS, hold +9.8 ps at FF,
loop latency 21 cycles, 100 cells added or moved against the budget of
250, port skew 26.9 ps, IR drop 0.38%.

Worst paths, func mode::

    SS setup  +11.0 ps  g_stream[1].u_front.layer_y_q[9] -> g_stream[1].u_layer1/product_q_i[22]
    SS hold   +18.1 ps  g_stream[1].u_front.u_farrow.u_path_i/y[6] -> g_stream[1].u_weights/raw_bank1[44]
    FF setup +346.3 ps  g_stream[1].u_front.layer_y_q[1] -> g_stream[1].u_layer0/product_q_q[22]
    FF hold    +9.8 ps  u_weight_table.hold0[26] -> u_weight_table.u_low/u_ram

RB-T3: revision B at the top, on T11, repair to 5 ps of setup
-------------------------------------------------------------

RB-T2's database up to the patch step (commit f83c961), with the repair
step and the final stage run again at commit dd7ec11 (``make
gds-rev-b-top``). The repair read setup -25.2 ps and hold +1.2 ps on its
own extraction, as in RB-T2, and now repaired setup to its 5 ps margin
(+5.2 ps on that extraction): 9 cells resized (7 by threshold voltage), 25
hold buffers, 107 nets routed again; the first route stopped on the same
scan enable pin as in RB-T2 (DRT-1231) and the retry, with 242 nets
around it cleared, routed clean.

Sign-off (``signoff run signoff/ulc_top_rev_b.toml --record``, commit
dd7ec11): **SIGNOFF PASS**, 30 checks. Equivalence with the revision's
synthesised netlist and with its RTL, the gate-level bench (24 runs),
power (224 mW) and IR (1.45%), clocks (port skew 38.1 ps against 44.45;
T11 35.5, RB-T1 45.9), frozen (clock tree, pins, pin order and outline
against T11), DRC, LVS and the goals (loop latency 21 cycles, 155 cells
added or moved against 250) pass. Setup +4.9 ps at SS, hold +3.1 ps at SS
and +6.7 ps at FF.

Worst paths, func mode (``timing/func/*/setup.rpt`` and ``hold.rpt``)::

    SS setup  +4.9 ps  u_loop/u_filter/stage3_step[0] -> u_loop/u_filter/g_state[7].delay_held[9]
    SS hold   +3.1 ps  u_pair2 -> u_adder_tree/pair_high[2][15]
    FF hold   +6.7 ps  u_pair2 -> err[62]

RC-T2: revision C at the top, on RB-T3 with RC-P2's views
---------------------------------------------------------

Built at commit dd7ec11 (``make gds-rev-c-top``) from RB-T3's final
database. The top's patch is empty (its RTL is revision B's); the repair
step read setup +4.9 ps and hold +3.5 ps with RC-P2's views, and brought
both to its margins with 1 threshold swap and hold buffers (35 cells
changed, 70 nets routed again, clean in the first route).

Sign-off (``signoff run signoff/ulc_top_rev_c.toml --record``):
**SIGNOFF PASS**, 30 checks. Setup +5.8 ps at SS, hold +10.2 ps at SS and
+8.8 ps at FF, port skew 38.1 ps, IR 1.45%, loop latency 21 cycles, 17
cells added against RB-T3 (frozen against RB-T3: clock tree, pins, pin
order, outline).

Worst paths, func mode::

    SS setup  +5.8 ps  u_loop/u_filter/stage3_step[8] -> u_loop/u_filter/emit_delay[15]
    SS hold  +10.2 ps  u_pair2 -> u_adder_tree/pair_high[2][16]
    FF hold   +8.8 ps  u_pair2 -> u_adder_tree/pair_high[3][2]

RC-P3: revision C in the partition, on P13, scan enables from the nearest flop
-------------------------------------------------------------------------------

Built at commit 1fd8979 (``make gds-rev-c-pair`` and the views) from P13's
final database. Each new flop now takes the scan enable of the nearest
scan flop rather than that of the flop after it in its chain (see RB-T4),
and a route retry no longer clears clock wires; the patch is RC-P2's. The
patch step added 32 cells and routed 105 nets, clean in the first route;
the repair read setup +11.1 ps and hold +5.8 ps and brought hold to its
10 ps margin (124 cells changed, 273 nets routed again, clean in the first
route), as in RC-P2.

Sign-off (``signoff run signoff/ulc_pair_rev_c.toml --record``):
**SIGNOFF PASS**, 29 checks. Setup +11.0 ps at SS, hold +9.6 ps at FF,
loop latency 21 cycles, 100 cells added or moved against 250, port skew
27.0 ps, IR drop 0.38%, utilisation 47.34%.

Worst paths, func mode::

    SS setup  +11.0 ps  g_stream[1].u_front.layer_y_q[9] -> g_stream[1].u_layer1/product_q_i[22]
    SS hold   +18.1 ps  g_stream[1].u_weights/u_rotator/operand_weight_i[4] -> g_stream[1].u_weights/raw_bank1[23]
    FF hold    +9.6 ps  u_weight_table.hold0[26] -> u_weight_table.u_low/u_ram

RB-T4: revision B at the top, on T12, repaired against closure views
--------------------------------------------------------------------

Built at commit 1fd8979 (``make gds-rev-b-top``) from T12's final
database. Two changes against RB-T3. Each new flop takes the scan enable
of the nearest scan flop: in RB-T3 the filter's new flops took the enable
net of ``u_pilot_store/chips[5]``, the next flop of their chain, in the
west column; that net, routed again to them, ran along the trunk ``net4269``
(3.4 fF of new coupling) and made the 81 port registers below it 5.6 ps
later at FF, which alone took the own clock report from 28.0 to 30.0 ps
(an edited copy of RB-T3's SPEF without that coupling read 27.8 ps). And
the repair reads the base partition's closure views, measured on the
patched top (largest gaps 54.6 ps late and 36.6 ps early at SS).

The patch step added 86 cells and routed 596 nets, clean in the first
route. The repair read -26.3 ps of setup and +2.5 ps of hold on the
closure views, resized 13 cells (11 by threshold) and added 52 hold
buffers (105 cells, 198 nets routed again). Its first route stopped on the
scan enable of ``u_timebase/g_copy[2].u_copy/tb_pilot_window`` (DRT-1231)
as in every build of revision B, and the retry cleared 235 nets whose pins
span a micron around that flop, then routed clean.

Sign-off (``signoff run signoff/ulc_top_rev_b.toml --record``):
**SIGNOFF PASS**, 30 checks. Setup +4.1 ps at SS, hold +13.9 ps at SS and
+9.9 ps at FF, port skew 34.1 ps at FF (RB-T3 38.1), IR 1.45%, power
224 mW, loop latency 21 cycles, 182 cells added or moved against 250.

The own scripts: scan shift, both four-state seeds, the clock report
(±18.9, 17.0 and 28.0 ps at SS, TT and FF) and the target check pass. Flat
timing passes hold (+7.7 ps at SS, +2.0 ps at FF; RB-T3 -2.9 ps) and
fails func setup at SS by 1.6 ps on ``u_cfg_decoder/pcfg_data[10]`` to
``u_pair3``, a path that the repair had left at +5.2 ps on the closure
views. The retry had cleared that broadcast net too, since its pins span
the die, and its new wires were slower. The retry now clears only nets
with a pin within the micron in its first round, and hold buffers keep
the setup margin (RB-T5).

Worst paths, func mode::

    SS setup  +4.1 ps  u_loop/u_filter/stage3_step[8] -> u_loop/u_filter/emit_delay[15]
    SS hold  +13.9 ps  u_pair1 -> err_valid
    FF hold   +9.9 ps  u_layer0/entry[0][29] -> u_layer0/out_i[13]

RB-T5: revision B at the top, on T12, with the narrower route retry
-------------------------------------------------------------------

RB-T4's patched database, with the repair and the final stage run again at
commit d0f2c3a (``make gds-rev-b-top``). Against RB-T4, hold buffers keep
the setup margin, which changed nothing here (the same 13 resized cells and
52 hold buffers), and a route retry first clears only the signal nets with
a pin within a micron of the flop whose pin lost its access point. The
first route stopped on the same scan enable pin (DRT-1231); the retry
cleared 68 nets against RB-T4's 235 and routed clean.

Sign-off (``signoff run signoff/ulc_top_rev_b.toml --record``):
**SIGNOFF PASS**, 30 checks. Setup +3.5 ps at SS, hold +13.8 ps at SS and
+9.9 ps at FF, port skew 34.5 ps at FF, IR 1.45%, power 224 mW, loop
latency 21 cycles, 182 cells added or moved against 250.

Worst paths, func mode::

    SS setup  +3.5 ps  u_loop/u_filter/stage3_step[8] -> u_loop/u_filter/emit_delay[15]
    SS hold  +13.8 ps  u_pair1 -> err_valid
    FF hold   +9.9 ps  u_layer0/entry[0][29] -> u_layer0/out_i[13]

RC-T4: revision C at the top, on RB-T5 with RC-P3's views
---------------------------------------------------------

Built at commit d0f2c3a (``make gds-rev-c-top``) from RB-T5's final
database. The top's patch is empty; the repair read setup +3.5 ps and hold
+9.9 ps on the closure views of RC-P3, upsized the repeater ``place2397``
(legalisation moved it by one site), swapped one threshold and added one
hold buffer, all routed clean in the first route. RC-T3, the same step on
RB-T4, had moved the same cell; the configuration's ``[frozen]`` table now
lists it, since it keeps the placement of every other cell of revision B.

Sign-off (``signoff run signoff/ulc_top_rev_c.toml --record``):
**SIGNOFF PASS**, 30 checks. Setup +7.6 ps at SS, hold +11.6 ps at SS and
+10.1 ps at FF, port skew 34.6 ps, IR 1.45%, power 224 mW, loop latency 21
cycles, 2 cells added or moved against RB-T5.

Worst paths, func mode::

    SS setup  +7.6 ps  u_loop/u_filter/stage3_step[8] -> u_loop/u_filter/emit_delay[10]
    SS hold  +11.6 ps  layer1_ready -> u_layer1/out_i[0]
    FF hold  +10.1 ps  u_layer1/entry[1][2] -> u_adder_tree/pair_low[3][11]

The own cell count (``make eco-cells``) reads 163 cells added or moved on
RB-T5 against T12 (the command counts 182, the 19 renamed flops as
added), 100 on RC-P3 against P13 and 2 on RC-T4 against RB-T5, with no
clock-tree change at any level.
