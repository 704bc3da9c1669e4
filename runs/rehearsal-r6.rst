Rehearsal build (run R6)
========================

R6 built the base with the current clock tree and revision scripts in an
empty build folder, to learn the names of the cells that revision B's patch
removes in such a build. Revision B's ``[frozen]`` table must name them, and
the names of its removed repeaters come from the base build's repairs, so
they could not be known before a base was built with the scripts of the
release. R6 is not a release: its commit changed during the run, and the
release build R7 started from an empty folder once the names were known.

How it ran
----------

- 18:15, the scripts of commit 3443898 in a worktree of their own:
  ``make gds-pair views-pair gds-top``. The partition took 60 minutes to
  its views.
- 19:22, commit 9b1708a (no stage input differs from 3443898): the first
  make was stopped in the top's detailed route, 45 seconds in, and
  ``make signoff`` went on in the same folder. A second ``make signoff``
  started in that folder a minute later stopped at once:

  .. code-block:: text

     FAIL: another make signoff holds build/signoff.lock
     make: *** [Makefile:999: signoff] Error 75

- 21:03, revision B's ECO database: ``scripts/eco_cells.tcl`` against the
  base top counted 114 cells added, 26 removed, 19 renamed, 1 resized and
  none moved. The removed cells are 16 gates of the old filter stage and
  ten repeaters (``place2456``, ``place3162`` to ``place3166``,
  ``rebuffer4263``, ``rebuffer4282``, ``rebuffer4283``,
  ``rebuffer4285``); R2's list had named the repeaters of R1's base.
  Commit c081a21 puts them in revision B's ``[frozen]`` list.
- 21:07: the release build R7 started at c081a21, and R6 went on at the
  lowest priority beside it.
- 21:28: the top's sign-off run failed (below). R7 would build the same
  top, so it was stopped at 21:47, in the partition's global route, and
  R6 went on at normal priority to sign off the revisions.

Repeatability
-------------

.. list-table::
   :header-rows: 1

   * - database
     - R6
     - also built by
   * - partition ``6_place.odb``
     - ``d18f0cc1…``
     - R5, R7
   * - partition ``7_cts_unmirrored.odb``
     - ``84877925…``
     - the study C2 (qa, qb), R7
   * - partition ``7_cts.odb`` (14,609 mirrored)
     - ``6ce37dc2…``
     - C2 (m1, m2, s1, s2), R5, R7
   * - partition ``final.odb``
     - ``4f1895f9…``
     - R5
   * - top ``7_cts.odb`` (9,238 mirrored)
     - ``4388defd…``
     - C2 (ta, tb)

R5's partition had mirrored 14,609 cells in its tree session too, which
is why its later stages match R6's.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, ``--record`` and ``--release``
     - SIGNOFF PASS, setup +11.8 ps at SS, hold +5.8 ps, 28 and 29 checks
   * - revision C's partition, ``--record`` and ``--release``
     - SIGNOFF PASS, setup +11.8 ps, hold +10.0 ps, 98 ECO cells; its
       ``[frozen]`` table with placement passes
   * - the window run's lane pairs, bad input
     - fails as it should
   * - top, ``--record``
     - SIGNOFF FAIL, 27 checks passed, slack and clocks failed: setup
       +3.9 ps at SS, hold -0.913 ps at FF, port skew 44.95 ps at FF
       (limit 44.45)
   * - top, ``--release``
     - stopped by hand once the recorded run had failed
   * - own flat timing
     - fails: hold -0.9 ps at FF on the same path; setup +3.0 ps at SS
   * - own clock report
     - fails: the top's port registers spread +34.9 / +30.9 / +33.4 ps at
       SS / TT / FF against 30
   * - scan shift, four-state runs, target check
     - pass
   * - revision B's top, ``--record`` (at 9b1708a, with R2's list)
     - SIGNOFF FAIL, 28 checks passed: ``[frozen]`` placement named the
       ten repeaters and one gate that c081a21's list adds and ten stale
       names of R2's list (as expected), and port skew at FF read 44.51 ps
       against 44.45 on the base's late stream input registers; slack,
       equivalence and the rest passed; setup +0.6 ps at SS, hold
       +10.0 ps. Its rounds cut back ten sizes that did not fit in place.
       The own cell count: 201 added or moved (none moved), 26 removed.
   * - revision B's own scripts
     - scan shift, four-state netlist runs, flat timing and target check
       pass; the clock report fails on the base's port registers
   * - revision C's top, ``--record``
     - SIGNOFF PASS, 30 checks: setup +5.6 ps at SS, hold +10.0 ps,
       ``[frozen]`` with placement kept and nothing excepted; no cell added
       or moved against revision B's top
   * - revision C's own scripts
     - scan shift, four-state netlist runs, flat timing and target check
       pass; the clock report fails on the top's port registers (+35.7 /
       +31.7 / +33.9 ps at SS / TT / FF)
   * - revision B's top, ``--release``
     - fails as its recorded run did (frozen, clocks)
   * - revision C's top, ``--release``, and the rest
     - stopped by hand at 23:06, before they ended

The top's two misses:

.. code-block:: text

   fail hold/func/FF: -0.000913 ns (at least 0), u_cfg_decoder/opcode[2]$_DFF_P_/QN
        to u_cfg_decoder/act_threshold$_SDFF_PP0_/D; 1 of 5680 endpoints miss
   fail port_skew/func/FF/clk: 0.044953 ns (at most 0.04445), sa_i_reg[25]$_DFF_P_/CLK
        at 0.3552, mean 0.3102; 8 of 527 port registers over

The hold path's capture flop hangs on a useful-skew buffer of the first
ECO round (``ecoskew_6``). The second round read hold -1.3 ps at its
start, found 11 endpoints under its 5 ps margin and added 13 hold buffers;
the command's extraction of the routed result still reads -0.9 ps on this
one. The late port registers are the stream input registers along the
die's south edge. Their leaves are long single rows: ``clknet_leaf_89_clk``
drives 21 registers over 40 um of one row from one BUFx8, and the second
round left it +45.8 ps after the register mean at FF and -3.2 ps at SS,
which no whole delay buffer improves (``no move brings its worse corner
nearer the mean``). R1's top, from the same placed database up to its clock
tree stage but another mirroring, passed both checks (hold +5.6 ps, port
skew 34.9 ps).

.. list-table:: ECO rounds of the top, figures at their start
   :header-rows: 1

   * - figure
     - R1, round 1
     - R1, round 2
     - R6, round 1
     - R6, round 2
   * - worst setup (ps)
     - -18.7
     - +0.7
     - -36.9
     - -0.8
   * - worst hold (ps)
     - +0.9
     - -0.3
     - -5.5
     - -1.3
   * - leaf spread at SS (ps)
     - -46.8 / +28.2
     - -24.4 / +33.8
     - -52.9 / +28.2
     - -28.0 / +35.9
   * - leaf spread at FF (ps)
     - -28.2 / +42.7
     - -21.3 / +35.4
     - -32.2 / +52.4
     - -21.3 / +45.8

What the misses point to
------------------------

A third ECO round, run by hand with the same script on the second round's
routed result (a scratch folder beside R6, not part of any make rule),
read the same -0.9 ps at its start, added 10 hold buffers and moved no
leaf; its final stage read hold +5.0 ps at FF on the flow's extraction. So
the second round's own route is what undid its hold repair on that path,
and a last round that moves no leaf mends it. The third round left the
clock arrivals as they were, so the port registers stayed late.

The late port registers are of two kinds. At SS and TT the latest are the
configuration input registers (``cfg_data_reg[31]`` +34.9 ps at SS), which
hang on the first round's useful-skew buffers (``ecoskew_3_clk``,
``ecoskew_6_clk``, +29 to +37 ps at SS): the useful-skew move delays a
capturing leaf without asking whether it holds port registers. At FF the
latest are the stream input registers on the south edge's long leaves
(above). Neither the useful-skew move nor the whole delay buffers of the
leaf balance can bring either group back inside the window.

A second scratch trial (x1) ran the top's ECO stage again from R6's routed
top (``9_names.odb``) with two changes to scratch copies of the scripts:
the useful-skew move left alone every leaf that clocks a top-level port
register, and a third round moved no leaf and added no skew buffer. Its
figures, on the flow's own extraction, not signed off:

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - x1
   * - leaf spread at the second round's start, SS (ps)
     - -28.0 / +35.9
     - -31.4 / +18.8
   * - leaf spread at the second round's start, FF (ps)
     - -21.3 / +45.8
     - -20.3 / +39.4
   * - final stage, setup at SS / hold at FF (ps)
     - +9.7 / -0.9
     - +12.6 / +5.3
   * - own clock report, port registers at SS
     - +34.9 (fail)
     - -32.4 (fail, the stream registers early)
   * - own clock report, port registers at FF
     - +33.4 (fail)
     - +25.7 (pass)

R6's clock report read the sign-off run's extraction and x1's the final
stage's. The changes are not in the flow yet: the trial named port registers
crudely (top-level registers), and the early stream registers at SS still
fail the 30 ps window.

