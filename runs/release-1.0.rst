Release 1.0 build (run R1)
==========================

R1 is the build of release 1.0: ``make signoff`` in a clean worktree with
an empty build folder, every level of the base and of both revisions from
the RTL to GDS, ``signoff run --record`` on each of the five
configurations, the project's own scripts on each and the hand-off. Every
stage ran on 7 threads, each sign-off run on 4, three steps at a time.

How it ran
----------

- 20:41, commit 9278796, empty build folder: ``make signoff``. Its step
  graph had no rule for three files that only a stage's script writes
  (``build/ulc_pair/scan_chains.txt`` and ``build/ulc_top/scan_chains.txt``
  from global placement, ``build/ulc_top/final.v`` from the final stage).
  make (``-k``) said ``No rule to make target`` for them at the start,
  built the partition and the top to GDS, and could start no step that
  reads them, nor either revision's ECO, which reads the chain lists.
  ``make -n -k signoff-steps`` on an empty folder shows the same three
  lines; the earlier dry runs were made on a full build folder, where the
  files exist and hide the missing rules.
- Commit 079bc29 adds the three rules and changes nothing else, and the
  same folder went on under it: make on the partition's sign-off step
  (22:36) and on revision C's partition sign-off step (22:58, which built
  revision C's partition ECO first) while the first make finished the top,
  then ``make signoff`` (23:52) for the rest. No stage's inputs differ
  between the two commits (the Makefile is no stage's input), so each
  stage database built under 9278796 is the one that 079bc29 builds, and
  no stage ran twice.

Stage times (wall clock, from the files' times): the partition 71 minutes
to its views (synthesis 2, global placement 5, clock tree 6, global route
14, detailed route 27, ECO stage 13); the top 111 minutes after them
(detailed route 64, ECO rounds 39); revision B's top 31 minutes; revision
C's partition 31 minutes. Sign-off runs: the partition 18 minutes,
revision C's partition 22, the top 49.

Repeatability
-------------

The partition and revision C's partition came out byte for byte as P13
and RC-P3 (final netlist, DEF and the three timing views), and their
sign-off figures equal those runs'. The top is byte for byte T11's up to
placement; its clock tree stage, from the same inputs, gave another
database (as run C1 once found for the partition), so its figures differ
from T12's, which was T11's routed database with the ECO rounds run again.

Results
-------

Each configuration's ``signoff run --record`` (figures in
``runs/signoff.csv``). Slack is the command's, on its own extraction, with
5% derates; the last column names the earlier run of the same
configuration.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (ps)
     - hold (ps)
     - port skew at FF (ps)
     - ECO cells
     - earlier run
   * - ``ulc_pair``
     - SIGNOFF PASS, 28 checks
     - +11.1
     - +5.5 (FF)
     - 26.9
     - -
     - P13: the same figures
   * - ``ulc_top``
     - SIGNOFF PASS, 29 checks
     - +15.9
     - +5.6 (FF)
     - 34.9
     - -
     - T12: +11.0, +5.4, 34.6
   * - ``ulc_top_rev_b``
     - SIGNOFF PASS, 30 checks
     - +9.0
     - +9.9 (FF)
     - 34.4
     - 177 (own count 158)
     - RB-T5: +3.5, +9.9, 34.5, 182
   * - ``ulc_pair_rev_c``
     - SIGNOFF PASS, 29 checks
     - +11.0
     - +9.6 (FF)
     - 27.0
     - 100
     - RC-P3: the same figures
   * - ``ulc_top_rev_c``
     - SIGNOFF PASS, 30 checks
     - +9.3
     - +10.1 (FF)
     - 34.4
     - 3 against revision B's top (own count; the command counts 3)
     - RC-T4: +7.6, +10.1, 34.6, 2

Loop latency 20 cycles at the base and 21 at both revisions (sign-off
bench); the IR drop of the top 1.45% and of the partition 0.385% at each
revision.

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
     - **-2.3 ps, fail** (``pcfg_data[27]`` into ``u_pair3``)
     - +3.9 ps, pass
   * - flat timing, hold at SS / FF (func)
     - +6.1 / +2.1 ps, pass
     - +7.7 / +2.1 ps, pass
     - +11.3 / +1.8 ps, pass
   * - flat timing, shift mode
     - pass (hold +6.1 / +2.4 ps)
     - pass (hold +10.3 / +6.3 ps)
     - pass (hold +11.3 / +9.9 ps)
   * - clock report, top port registers about their mean, SS / TT / FF
     - ±22.2 / 17.0 / 26.2 ps, pass
     - ±21.0 / 17.4 / 26.9 ps, pass
     - ±20.8 / 17.6 / 26.9 ps, pass
   * - clock report, partition, SS / TT / FF
     - ±23.7 / 17.2 / 13.3 ps, pass
     - base partition
     - ±23.7 / 17.1 / 13.3 ps, pass
   * - check targets (IR sum VDD / VSS)
     - 1.46% / 1.84%, pass
     - 1.46% / 1.84%, pass
     - 1.46% / 1.84%, pass
   * - ECO cell count
     - -
     - 158 of 250, no clock-tree change, pass
     - partition 100, top 3, pass
   * - bad inputs of the own scripts
     - each fails as it should
     - -
     - -

The revision B miss stays in ``signoff/pending`` with its cause: the
repair read the pin at +4.2 ps flat before it, above the 3 ps margin it
keeps, and the path lost 6.5 ps by the final extraction.

Correction, from run R2 (``runs/release-1.0-r2.rst``): the repair keeps
5 ps of setup margin, not 3, and it did change this path: it upsized the
repeater ``wire3844``, whose rerouted net then cost more than the larger
cell saved. The miss was mended by a second repair round, and its pending
row was taken out after R2.

Worst paths
-----------

From the sign-off runs' ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``::

    ulc_pair       SS setup +11.1 ps  g_stream[1].u_front.layer_y_q[9] -> g_stream[1].u_layer1/product_q_i[22]
    ulc_pair       FF hold   +5.5 ps  g_stream[1].u_weights/u_rotator/product_i_re[13] -> g_stream[1].u_weights/raw_bank0[27]
    ulc_top        SS setup +15.9 ps  u_loop/u_phasor/phase[6] -> u_loop/u_phasor/phasor_re[8]
    ulc_top        FF hold   +5.6 ps  u_timebase/index_history[7][2] -> u_timebase/index_history[8][2]
    ulc_top_rev_b  SS setup  +9.0 ps  u_loop/u_filter/queue_valid[0] -> u_loop/u_filter/stage1_proportional[12]
    ulc_top_rev_b  FF hold   +9.9 ps  u_loop/u_phasor/stage1_mid[4] -> u_timebase/g_copy[0].u_copy/tb_pilot_last
    ulc_pair_rev_c SS setup +11.0 ps  g_stream[1].u_front.layer_y_q[9] -> g_stream[1].u_layer1/product_q_i[22]
    ulc_pair_rev_c FF hold   +9.6 ps  u_weight_table.hold0[26] -> u_weight_table.u_low/u_ram
    ulc_top_rev_c  SS setup  +9.3 ps  u_loop/u_filter/queue_valid[0] -> u_loop/u_filter/stage1_proportional[12]
    ulc_top_rev_c  FF hold  +10.1 ps  u_timebase/index_history[8][5] -> u_timebase/index_history[9][5]

Flat timing, worst paths at SS (func)::

    base   +3.9 ps  u_cfg_decoder/pcfg_data[9] -> u_pair3/pcfg_data_reg[9]
    rev B  -2.3 ps  u_cfg_decoder/pcfg_data[27] -> u_pair3/pcfg_data_reg[27]
    rev B  +5.1 ps  u_cfg_decoder/pcfg_entry[3] -> u_pair3/pcfg_entry_reg[3]
    rev C  +3.9 ps  u_cfg_decoder/pcfg_data[22] -> u_pair3/pcfg_data_reg[22]

Revision C's top passes flat where revision B's misses: its repair, on
revision C's partition views, upsized two repeaters of that broadcast bit (``pcfg_data[27]`` into ``u_pair3``,
``wire3638`` and ``wire3639``).

Steps
-----

Of ``make signoff``'s 24 steps, 23 passed in R1 and one failed:
``scripts-rev-b``, whose flat timing misses on revision B (above); its
scan shift, four-state run, clock report and target check passed. The
hand-off holds the twelve files of each level of each release
(``build/handoff``); the SPEF of every level is the sign-off run's
extraction.
The tally is each step's own result. A last ``make signoff`` in the same
folder, for its summary line, was stopped while it ran ``scripts-rev-b``
again, so no summary line of one make call covers all 24 steps.
