Reset and restart repair (runs R8, R9 and D1)
=============================================

Directed simulation of the top against the specification, and a read of
its reset structure, found three faults of the RTL of release 1.0 (design
review rows C1 to C3):

- A weight packet that ends in f - 2 to f + 1 was lost, because three
  reset terms cut the words and the write on their way to the table.
- A stop and a new start soon after it gave two symbols other symbols'
  weights, since the last symbol of a stopped run can be one sample long
  and three entries were then live in two raw banks.
- The asynchronous fall of the synchroniser's output was sampled by the
  first stage of each of eight reset pipelines.

The repair lets a started weight entry finish in reset, gives each stream
three raw weight banks with a held prefetch, and samples the reset at one
register, ``reset_sample_n``, ahead of the eight pipelines, each one stage
shorter. Every documented cycle figure stays. The changed plan was read
again by a reader who had only the requirements and the plan (rows C4 to
C11). That read found two more faults in the weight banks, which the RTL
had (the second held prefetch written into the bank in use, and a held
prefetch's entries ahead of a new phasor's), and five places where the
plan's wording was wrong or loose. The second round mended both in
``ulc_stream_weights.sv`` and rewrote the wording.

Tests
-----

The bench gained the run ``reset_weights,restart`` (one run, since the
command takes at most 12 a bench), the run ``restart_limit`` outside the
signed-off benches, and the structural check ``make reset-sampling``. On
the RTL before the repair and after it:

.. list-table::
   :header-rows: 1

   * - test
     - before
     - after
   * - ``reset_weights`` (packets ending f - 4 to f + 2)
     - fails at f - 2 (layer 0 I 1300 Q -159, the model 614 and -193)
     - passes
   * - ``restart`` (the stop and start sequence, and 961 pairs of samples
       in the last symbol and cycles from stop to start)
     - fails at the first restart; 276 pairs miss, every one with a sample
       of the last symbol and at most 23 cycles in all
     - passes
   * - ``make reset-sampling``
     - fails: 8 flops sample the synchroniser's output
     - passes: one, ``reset_sample_n``
   * - ``restart_limit`` (two restarts close together, 384 cases)
     - not run
     - fails: 335 of 335 cases within 20 cycles miss, 0 of 49 further
       apart, as the plan's limit says

The second round was judged by probes that are not committed:

.. list-table::
   :header-rows: 1

   * - probe
     - first round
     - second round
   * - presets swept around a restart, tag 0 in use (3,612 cases)
     - 24 miss
     - 0
   * - finer preset sweep, both subarrays, tag 0 in use (4,350 cases)
     - 244 miss
     - 0
   * - double restarts with a preset (1,476 cases), misses outside the
       middle symbol
     - 392
     - 0

Every existing run passes on the base and both revisions. Neither revision
patch touches the changed RTL. The top's mutant draw on the first round's
RTL left a new survivor, ``write_pending & load`` stuck at 0 in the weight
table, which no run reached.

Area
----

A synthesis of ``ulc_stream_weights`` alone grew from 565.1 to 612.7 um2 a
stream over both rounds, about 95 um2 a partition, and the partition's
flops by about 140. Against the last layout's 47.29% of the partition's
core that is about 47.8%, under the 48% limit; the layout will tell. The
top lost seven flops.

Builds
------

- R8, commit 29b64da (first round), ``make signoff`` from an empty
  folder, started at 05:24 and stopped in the partition's global
  placement, once the read of the plan had shown faults in the weight
  banks.
- R9, commit bf20d63 (second round), ``make signoff`` from an empty
  folder, started at 06:17 and stopped at landing, after the top's final
  database and GDS (10:05) and before any sign-off run of the top. The
  third round started at setup +4.0 ps and hold +5.1 ps and changed
  nothing. The partition took 80 minutes to its views. Its
  sign-off run passed every check but the mutant draw (setup +9.4 ps at
  SS, hold +2.4 ps; control mutants 13 of 20 against 14, the survivors in
  the new weight-bank logic and in the take of weight words in the
  partition's first reset cycles). Revision C's partition was repaired
  and had its views. The top's routed database read setup +12.3 ps and
  hold +5.9 ps on the flow's extraction. The top's clock rules ran in both
  useful-skew steps (38 port-register leaves spared, no skew buffer
  added) and in the ECO rounds:

  .. list-table::
     :header-rows: 1

     * - figure (ps, flow's extraction)
       - round 1 start
       - round 2 start
     * - worst setup / hold
       - +12.3 / +5.9
       - -0.4 / +3.8
     * - leaves about all registers' mean, SS
       - -49.3 / +30.7
       - -28.7 / +20.5
     * - leaves about all registers' mean, FF
       - -25.7 / +46.8
       - -19.0 / +34.1
     * - port-register leaves about the port registers' mean, SS
       - -36.5 / +43.5
       - -16.1 / +30.1
     * - port-register leaves about the port registers' mean, FF
       - -24.2 / +48.2
       - -17.8 / +29.4

  Round 1 added 22 balance buffers, took out 28 and routed clean. The
  spreads are leaf means, not single registers, and no sign-off run or
  clock report has read the top yet.
- D1, commit 6a29940 (the RTL before the repair), a scratch build of the
  partition and the top to try the top's clock rules on a routed top. Its
  top's global route with the scripts of commit 8fe6b1f equals D1's own
  byte for byte (``c545bb96...``), since neither added a useful-skew
  buffer at the top's global route. Its top's detailed route was stopped
  at 53 minutes, at 29.5 GB, when it and R9's partition route had taken
  the machine's 47 GB, and a second start on 4 threads was stopped to
  leave the machine to R9's top; so D1 tried the clock rules on no routed
  top.
  The leaf-balance section of the ECO stage, with the top's clock rules,
  ran on D1's top after global route with estimated wires and ended
  without error:

  .. code-block:: text

     FIGURE eco_register_mean_ps_SS 583.3
     FIGURE eco_register_mean_ps_FF 359.3
     FIGURE eco_port_register_mean_ps_SS 601.9
     FIGURE eco_port_leaf_spread_ps_SS -36.1 +36.5
     FIGURE eco_port_register_mean_ps_FF 387.5
     FIGURE eco_port_leaf_spread_ps_FF -61.1 +61.0

  On those estimates the port registers lie 19 ps (SS) and 28 ps (FF)
  after the mean of all registers, so judging their leaves against the
  mean of all registers had aimed them wrong by that much.

Not checked
-----------

No layout of the repaired RTL has been signed off, and its timing rests on
a pre-layout estimate of the new weight-bank logic (394 ps of slack on its
worst path, no wires). The own scripts, the revisions' ECOs and the
hand-off have not run on it.
