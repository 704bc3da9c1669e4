First full sign-off runs
========================

Partition
---------

The partition's first full run (``signoff run signoff/ulc_pair.toml -j 6``,
run P9) failed only on pending rows written before the layout existed, which
the command rejects once nothing fails under them. With the list cut to the
two real misses, the recorded run (``--record``) ended OPEN:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  lvs          7 of 7 items passed, 142 s
   PASS  electrical   13 of 13 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 156 s
   OPEN  slack        30 of 36 items passed, 157 s
   PASS  corners      11 of 11 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  crossings    2 of 2 items passed, 196 s
   PASS  constrained  19 of 19 items passed, 459 s
   PASS  exceptions   3 of 3 items passed, 459 s
   PASS  clocks       10 of 10 items passed, 459 s
   PASS  sdc          20 of 20 items passed, 459 s
   PASS  macros       15 of 15 items passed, 497 s
   PASS  routing      6 of 6 items passed, 589 s
   PASS  coverage     3 of 3 items passed, 608 s
   PASS  bench        14 of 14 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 632 s
   PASS  power        3 of 3 items passed, 633 s
   OPEN  ir           0 of 2 items passed, 736 s
   PASS  gatesim      22 of 22 items passed, 758 s
   PASS  drc          3 of 3 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 807 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ulc_pair (not signed off): 25 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The open items:

.. code-block:: text

   fail hold/func/SS: -0.008104 ns (at least 0), upd_delay[1] to upd_delay_reg[1]$_DFF_P_/D;
        7 of 8444 endpoints miss, by 0.04067 ns in all
   fail drop/VDD: 0.99771 % (at most 0.5), 6.98 mV at g_stream[1].u_front.u_delay_line/u_store/u_ram (104.252, 19.104)
   fail drop/VSS: 1.047 % (at most 0.5), 7.33 mV at g_stream[1].u_front.u_delay_line/u_store/u_ram (104.252, 18.72)

The hold miss is on the ``upd_delay`` input bus alone, the same 8 to 9 ps at
every corner and in both modes. The flow's own extraction read +6.2 ps of
hold at SS, so the two disagree on those input paths; the fix is a delay
buffer on each of those inputs in an ECO on the routed database. The drop
peaks at the south-east delay-line SRAM in the corner of the core; its cause
has not been analysed yet. Both are listed in ``signoff/pending``.

The mutants check passed with two survivors that it accepts, a stuck term in
the delay line's packing phase (``rtl/pair/ulc_delay_line.sv``, line 172) and
an inverted write clock at a delay-line SRAM (``rtl/common/ulc_sram_delay.sv``,
line 12). The bench has no test that kills them yet.

Top
---

The top's first full run (``signoff run signoff/ulc_top.toml -j 12 --record``,
run T7) read the partition through its LEF, Liberty views and GDS from run
P9:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  structure    6 of 6 items passed, 29 s
   FAIL  electrical   7 of 13 items passed, 42 s
   PASS  parasitics   3 of 3 items passed, 43 s
   PASS  crossings    3 of 3 items passed, 44 s
   OPEN  slack        33 of 42 items passed, 46 s
   PASS  corners      11 of 11 items passed, 53 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  macros       11 of 11 items passed, 69 s
   PASS  bench        14 of 14 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 97 s
   FAIL  equiv        5 of 6 items passed, 124 s
   OPEN  clocks       8 of 10 items passed, 137 s
   PASS  constrained  19 of 19 items passed, 137 s
   PASS  exceptions   3 of 3 items passed, 137 s
   PASS  sdc          20 of 20 items passed, 138 s
   PASS  power        3 of 3 items passed, 307 s
   PASS  routing      5 of 5 items passed, 314 s
   FAIL  lvs          1 of 3 items passed, 316 s
   PASS  gatesim      22 of 22 items passed, 316 s
   OPEN  ir           0 of 2 items passed, 376 s
   FAIL  rtl          4 of 6 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 504 s
   FAIL  drc          2 of 6 items passed, 1148 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ulc_top (not signed off): 20 passed; failed: equiv, rtl, drc, lvs, electrical, record; open: ir, slack, clocks, levels; not applicable: frozen, ant

Its misses, each with its figure in ``signoff/pending``:

- Setup misses by 288 ps at SS on the ``pcfg_data`` broadcast from the
  configuration decoder in the west column to ``u_pair3``, 450 um away. The
  net leaves one inverter for the four partitions without a repeater, and its
  wire alone takes about 455 ps. Repair at global route made the slack worse
  (-119 to -379 ps at SS). Flat timing of both levels reads -569 ps on the
  same path. Hold misses by up to 29 ps at SS.
- The top registers' port skew is 76 ps at SS against 44 ps, led by
  registers behind clock gates in the loop filter and the decoder, and two
  delay-chain buffers see 348 ps of clock slew against 320.
- The GDS's ``ulc_pair`` cell is not drawn as in its library, which stops
  LVS, and the top's own M4 along the partitions' south edges breaks three
  rules that stock blocks keep.
- Static drop is 4.13% on VDD and 7.04% on VSS in the west column, against
  2.5%.
- Equivalence and the RTL check see the partitions' ``scan_in`` pins, tied in
  synthesis and joined by the scan stitching, and the RTL check leaves three
  phasor registers undecided.
- The levels check stays open while the partition's run is OPEN.

The record check failed only on a pending row for it, since the run wrote
the top's figures to ``runs/signoff.csv``.
