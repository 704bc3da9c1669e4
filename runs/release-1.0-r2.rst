Revision repair in two rounds (run R2)
======================================

R2 rebuilds what the revision repair's change touches and runs every step
of ``make signoff`` again, after release 1.0 (build R1,
``runs/release-1.0.rst``), whose flat timing of revision B's top missed
func setup at SS by 2.3 ps. It is not a clean build: its build folder
started as a copy of R1's, and make redid each stage whose inputs' content
differs, so the base databases are R1's. Every stage ran on 7 threads and
each sign-off run on 4.

The cause of R1's miss
----------------------

The path is ``u_cfg_decoder/pcfg_data[27]`` into
``u_pair3/pcfg_data_reg[27]``, read flat at SS in func mode (the own flat
timing's sessions: top netlist and extraction, the partition's netlist and
extraction in each copy). On R1's revision B it read +4.21 ps on the
extraction before the repair and -2.26 ps on the final one. Stage by
stage, the two paths differ in one place: the repair upsized the repeater
``wire3844`` (BUFx10 SL to BUFx12f SL), and the route gave its output net
3.3 fF more (14.2 to 17.5 fF) and 12.9 ps more wire delay (18.6 to
31.5 ps, slew at the next repeater 61 to 96 ps), against 10.2 ps saved in
the cell. The repair keeps 5 ps of setup margin, read the pin below it,
and judged the larger cell on the wire that it had; the net was routed
again afterwards and came out longer. (R1's record and pending row said
that the repair left this pin, above a 3 ps margin; the margin is 5 ps,
and the repair did change the path.)

The change
----------

- Commit 6caab3a: each revision's repair runs a second round on the first
  round's routed result, with its own extraction and closure views, as
  the base's ECO stage does (``build/REV/LEVEL/repair_round2``). A round
  with nothing below its margins copies its start.
- Commit 95c0ce5: revision C's top's ``[frozen]`` exception list, written
  for R1's repair, named a cell that this build's repair did not move.
- Commit 7ff675d: a round whose repair only swapped thresholds now routes
  the swapped cells' nets. R2's first revision C top, built under 6caab3a,
  swapped one repeater (``wire3654``) and nothing else, so the round routed
  nothing, and the command failed its routing, LVS and parasitics checks
  on that repeater's two nets, which had no wires: the incremental global
  route's end takes the wires of a swapped cell's nets. R1's revision B
  repair shows the same (219 nets without wires before its route, against
  178 that the script itself cleared); there the route that followed
  routed them. That sign-off run was stopped on seeing the fail.

How it ran
----------

- 02:31, commit 6caab3a: the R1 build folder copied, a worktree at the
  commit. A make on every ``.inputs`` file of the folder, meant to refresh
  the input records alone, built every stage behind them, one at a time:
  revision B's second round (it read -2.26 ps on the pin, as flat timing
  had, upsized and swapped three cells, added two hold buffers, routed
  eight nets), revision B's final stage, revision C's partition's second
  round (hold 9.5 ps against 10: four hold buffers, nine nets), its final
  stage and views, and revision C's top (its patch is empty; first round
  one threshold swap; second round nothing). The base's stages were
  unchanged.
- 03:02 to 04:28: the base's sign-off runs and scripts and revision C's
  partition's sign-off run; from 03:33 (commit 95c0ce5) the sign-off runs
  of revision B's and revision C's tops.
- 04:00: revision C's top's run failed as above and was stopped; commit
  7ff675d. Its change is an input of every repair round, so every round
  ran again: revision B's first round gave R1's database byte for byte,
  and the second rounds of revision B and of revision C's partition gave
  the databases that they had given under 6caab3a (their final stages'
  input records, which hash them, did not change), so make left their
  final stages, views and sign-off runs as they were; revision C's top was
  rebuilt. A second make, started by mistake on revision B's
  scripts while the second round of revision B ran, began the same
  round's extraction in the same folder and was stopped after a few
  seconds; it overwrote that round's extraction log
  (``repair_round2/repair_extract.log``) and nothing else (the extraction
  and the round's database date from before it).
- 04:44 to 05:09: revision C's top rebuilt under 7ff675d. Its first round
  swapped the same repeater and routed its two nets (a one-off database
  query after the final stage found no net with pins and no wires on
  either top); its second round read setup +5.1 ps and hold +10.1 ps and
  copied its start.
  ``[frozen]`` reads 0 changes of every kept kind.
- 05:09 to 06:38, commit 7ff675d: ``make signoff`` (four steps at a
  time) kept every step that had passed since and whose inputs had not
  changed, and ran the rest: revision C's top's sign-off run (61
  minutes beside the others), the cell count, revision C's scripts and
  hand-off. Its summary line reads ``signoff: 24 passed, 0 failed``, and
  it covers every step of the graph at that commit.

Stage and run times: revision B's repair rounds 25 and 15 minutes,
revision C's top's two rounds and final stage 20 minutes, sign-off runs
of the tops 53 to 61 minutes with two or three side by side, revision C's
scripts 27 minutes.

Results
-------

Each configuration's ``signoff run --record`` (figures in
``runs/signoff.csv``). Slack is the command's, on its own extraction, with
5% derates.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (ps)
     - hold (ps)
     - port skew (ps)
     - ECO cells
     - R1
   * - ``ulc_pair``
     - SIGNOFF PASS, 28 checks
     - +11.1
     - +5.5 (FF)
     - 26.9 (SS)
     - -
     - the same database and figures
   * - ``ulc_top``
     - SIGNOFF PASS, 29 checks
     - +15.9
     - +5.6 (FF)
     - 34.9 (FF)
     - -
     - the same database and figures
   * - ``ulc_top_rev_b``
     - SIGNOFF PASS, 30 checks
     - +9.3
     - +10.1 (FF)
     - 34.4 (FF)
     - 180
     - +9.0, +9.9, 34.4, 177
   * - ``ulc_pair_rev_c``
     - SIGNOFF PASS, 29 checks
     - +11.0
     - +10.1 (FF)
     - 27.0 (SS)
     - 102
     - +11.0, +9.6, 27.0, 100
   * - ``ulc_top_rev_c``
     - SIGNOFF PASS, 30 checks
     - +9.3
     - +10.1 (FF)
     - 34.4 (FF)
     - 0 against revision B's top (one threshold swap in place)
     - +9.3, +10.1, 34.4, 3

Own scripts
-----------

``make signoff``'s steps, each with its log in ``build/signoff_steps``.

.. list-table::
   :header-rows: 1

   * - script
     - base
     - revision B
     - revision C
   * - scan shift, every chain of both levels
     - pass
     - pass
     - pass
   * - four-state run of the RTL (reset 8 cycles)
     - pass
     - -
     - -
   * - four-state run of the netlists (two seeds)
     - pass
     - pass
     - pass
   * - flat timing, func setup at SS
     - +3.9 ps, pass
     - +3.5 ps, pass (R1: -2.3 ps)
     - +5.1 ps, pass
   * - flat timing, hold at SS / FF (func)
     - +6.1 / +2.1 ps, pass
     - +7.7 / +2.1 ps, pass
     - +11.3 / +4.3 ps, pass
   * - flat timing, shift mode
     - pass (hold +6.1 / +2.4 ps)
     - pass (hold +10.9 / +6.3 ps)
     - pass (hold +11.3 / +9.9 ps)
   * - clock report, top port registers about their mean, SS / TT / FF
     - ±22.2 / 17.0 / 26.2 ps, pass
     - ±20.8 / 17.6 / 26.9 ps, pass
     - ±20.8 / 17.6 / 26.9 ps, pass
   * - clock report, partition, SS / TT / FF
     - ±23.7 / 17.2 / 13.3 ps, pass
     - base partition
     - ±23.7 / 17.2 / 13.3 ps, pass
   * - check targets (IR sum VDD / VSS)
     - 1.46% / 1.84%, pass
     - 1.46% / 1.84%, pass
     - 1.46% / 1.84%, pass
   * - ECO cell count
     - -
     - 161 of 250, no clock-tree change, pass
     - partition 102, top 0, pass
   * - bad inputs of the own scripts
     - each fails as it should
     - -
     - -

Flat timing, worst paths at SS (func)::

    base   +3.9 ps  u_cfg_decoder/pcfg_data[9] -> u_pair3/pcfg_data_reg[9]
    rev B  +3.5 ps  u_cfg_decoder/pcfg_data[22] -> u_pair3/pcfg_data_reg[22]
    rev C  +5.1 ps  u_cfg_decoder/pcfg_entry[3] -> u_pair3/pcfg_entry_reg[3]

R1's missing path, ``pcfg_data[27]`` into ``u_pair3``, reads +31.3 ps in
a flat session of the same kind on revision B's final extraction (not the
sign-off's), after the second round upsized and swapped its repeaters.

Mutants: revision C's top has a survivor that R1 had too and that no
document listed until R2 (``mutant_top_rev_c_refill`` in
``signoff/pending``, with what is and is not known about it).
(After R2: the revisions' ``window`` runs gained large steps at every
lane pair, R3 and R4 catch it, and the row is gone;
``runs/release-1.0-r4.rst``.)

Worst paths
-----------

From the sign-off runs' ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` (clock group)::

    ulc_pair       SS setup +11.1 ps  g_stream[1].u_front.layer_y_q[9] -> g_stream[1].u_layer1/product_q_i[22]
    ulc_pair       FF hold   +5.5 ps  g_stream[1].u_weights/u_rotator/product_i_re[13] -> g_stream[1].u_weights/raw_bank0[27]
    ulc_top        SS setup +15.9 ps  u_loop/u_phasor/phase[6] -> u_loop/u_phasor/phasor_re[8]
    ulc_top        FF hold   +5.6 ps  u_timebase/index_history[7][2] -> u_timebase/index_history[8][2]
    ulc_top_rev_b  SS setup  +9.3 ps  u_loop/u_filter/queue_valid[0] -> u_loop/u_filter/stage1_proportional[12]
    ulc_top_rev_b  FF hold  +10.1 ps  u_timebase/index_history[8][5] -> u_timebase/index_history[9][5]
    ulc_pair_rev_c SS setup +11.0 ps  g_stream[1].u_front.layer_y_q[9] -> g_stream[1].u_layer1/product_q_i[22]
    ulc_pair_rev_c FF hold  +10.1 ps  upd_phasor_im_reg[1] -> upd_phasor_re_reg[10]
    ulc_top_rev_c  SS setup  +9.3 ps  u_loop/u_filter/queue_valid[0] -> u_loop/u_filter/stage1_proportional[12]
    ulc_top_rev_c  FF hold  +10.1 ps  u_timebase/index_history[8][5] -> u_timebase/index_history[9][5]
