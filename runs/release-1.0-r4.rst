Lane-pair steps in the revision benches (runs R3 and R4)
========================================================

R3 and R4 go on in R2's build folder (``runs/release-1.0-r2.rst``). R3
signed off revision C's two configurations again after revision C's bench
gained nine large delay steps a subarray; R4 ran every step of ``make
signoff`` again after the same steps moved into revision B's bench and
the sign-off steps learned the sources that they read. Neither is a clean
build: no stage database changed in either (the revisions' synthesis ran
again, since its inputs' record holds the bench patches, and gave the same
netlists, so make redid no stage after it).

The survivor
------------

R1 and R2 signed off revision C's top with a mutant surviving in its draw
(``mutants/mutants.csv``, number 10): bit 0 of ``write_lane + 2'd3 -
refill_lag_lanes`` stuck at 1, the refill lane of the delay line's borrow
branch (``rtl/pair/ulc_delay_line.sv``, line 164, in ``u_pair0``'s stream
0). After a delay step of two samples or more, the delay line reads three
words from the new position and sets the window's next lane to 7 plus the
refill lane. The borrow branch runs when the lane being written is below
the new delay's lag lane, the integer delay plus a fixed offset modulo 3;
of its three pairs (write lane, lag lane), the mutant changes the refill
lane of (0, 1) and (1, 2) from 2 to 3. The first window after the step is
then the same (the newest tap's lane is clamped to 10), and every later one
is a sample ahead: the stream's delay is one sample short until the next
large step.

A display added to a scratch copy of the delay line (not part of any
bench or commit) printed, for each large step, the stream and the pair.
Over each bench's runs:

.. list-table::
   :header-rows: 1

   * - bench
     - pairs met a stream, of 9
     - ``u_pair0`` stream 0, (0, 1) and (1, 2)
   * - base (11 runs)
     - 9 on every stream
     - both: (0, 1) in ``integral`` and ``tables``, (1, 2) in ``integral``
   * - revision B (12 runs, as R2)
     - 4 to 7
     - (0, 1) only
   * - revision C (12 runs, as R2)
     - not counted per stream
     - neither; ``window``'s six large steps there met (0, 2), (2, 1),
       (1, 0) and (2, 0)

The base meets the pairs largely through the loop's own large steps in
``integral``; the revisions' clamp holds every loop update to an eighth of
a sample, so only presets make large steps there. The mutant on every
stream at once (a scratch build) failed revision C's ``window`` on another
stream in cycle 2801, so the pairs, once met, are seen at the outputs.

The change
----------

- Commit df0db81: revision C's ``window`` ends with nine large steps on
  each subarray, presets 70 cycles apart (1 modulo 3, so the lane being
  written moves by one each time), integer delays 200 + 5s + 10k + k/3
  for k = 0 to 8 (lag lanes k + k/3 modulo 3 plus a constant), each step
  10 or 11 samples, the fraction drawn. With the probe, every stream then
  meets all nine pairs. The sign-off's own mutant build (its
  ``mutated.v`` and switches from R2's run, with the new bench) fails
  ``test=window,seed=8`` with mutant 10 in cycle 7441, after a step of
  subarray 0 whose packet acted in cycle 7411, and passes without a mutant
  (12,559 cycles, 0.8 s).
- Commit e290fb0: each step of ``make signoff`` depends on the sources
  that it reads: the command's runs on the RTL, the bench and its data (a
  revision's on its patched tree), the own steps on their scripts and test
  cases. Before, a step saw its builds, its configuration and the
  Makefile, so a change to the bench alone left every sign-off run as
  passed. ``make signoff-graph`` still reaches all 24 steps on an empty
  folder.
- Commit 516c319: the steps move into revision B's bench patch, which
  revision C's tree starts from; revision C's tree is the same to the
  byte. Revision B's 12 runs pass on its RTL with the probe, and every
  stream meets all nine pairs.

R3
--

Commit df0db81, R2's folder, ``make signoff`` with 8 threads a sign-off
run. Its Makefile did not yet see the bench, so the status files of
``signoff-rev-c-pair`` and ``signoff-rev-c-top`` were removed by hand
first. Revision C's synthesis ran again and gave the same netlists.

- 07:37 to 07:52: ``ulc_pair_rev_c`` SIGNOFF PASS, 29 checks; its mutant
  verdicts are R2's, number for number.
- 07:52 to 08:23: ``ulc_top_rev_c`` SIGNOFF PASS, 30 checks; mutant 10 is
  caught by ``test=window,seed=8``, and every other verdict is R2's (29
  of 30 caught, against 28; the one survivor is the pair sum's, in
  ``signoff/pending``).
- 08:23: stopped while revision C's scripts ran, since R4 would run every
  step again; the hand-off step had passed without rebuilding anything.

R4
--

Commit 516c319, R2's folder, ``make signoff`` with 5 threads a sign-off
run and three steps at a time, from 08:24. Every step's status was older
than the Makefile, so every step ran.

- 08:24 to 08:35: the revisions' sources and synthesis again (the same
  netlists; no stage after synthesis ran), the RTL four-state run, the
  scan shift and the netlist four-state runs, the ECO cell count.
- 08:24 to 09:35: the five sign-off runs, three side by side (the
  partition 18 minutes, revision C's partition 20, the tops 42 to 44).
- 09:24 to 10:00: flat timing, the clock report, the target check, the
  bad inputs, the revisions' scripts and the hand-off (which found every
  file up to date). The summary reads ``signoff: 24 passed, 0 failed``.

Every own script's log equals R2's line for line, but for the order in
which parallel commands printed (compared with ``diff`` after leaving out
command echoes and times): the scan shift, both four-state runs, flat
timing, the clock report, the target check, the cell count and the bad
inputs, on the base and both revisions. ``runs/signoff.csv``, which each
run's ``--record`` rewrites, came out unchanged.

Results
-------

Each configuration's ``signoff run --record``. Every slack, port skew, ECO
cell count, coverage figure and mutant verdict of the base equals R2's; the
revisions' differ only where the added steps reach.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold (ps)
     - ECO cells
     - mutants caught (all, control)
     - coverage, lines and branches
   * - ``ulc_pair``
     - SIGNOFF PASS, 28 checks
     - +11.1 / +5.5
     - -
     - 27 of 30, 18 of 20
     - 99.7%, 99.2%
   * - ``ulc_top``
     - SIGNOFF PASS, 29 checks
     - +15.9 / +5.6
     - -
     - 29 of 30, 20 of 20
     - 98.6%, 97.4%
   * - ``ulc_top_rev_b``
     - SIGNOFF PASS, 30 checks
     - +9.3 / +10.1
     - 180
     - 29 of 30, 20 of 20
     - 99.6%, 99.0% (R2: 98.8% branches)
   * - ``ulc_pair_rev_c``
     - SIGNOFF PASS, 29 checks
     - +11.0 / +10.1
     - 102
     - 27 of 30, 18 of 20
     - 99.7%, 99.2%
   * - ``ulc_top_rev_c``
     - SIGNOFF PASS, 30 checks
     - +9.3 / +10.1
     - 0 (one threshold swap in place)
     - 29 of 30, 20 of 20 (R2: 28 of 30)
     - 99.9%, 99.5%

The survivors: the pair sum's below its rounding point at each top, and
the base partition's five in both partitions (``signoff/pending``).

CI (``.ci/run`` with an empty HOME, from a clean worktree of commit
4c25b52, at low priority beside R4's revision scripts) passed 7 of 7
steps in about 11 minutes.
