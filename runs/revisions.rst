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
