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
  database and GDS (10:05). ``make signoff`` then went on in the same
  folder at commits 4b933e1 to 1056107, which change no layout input of
  the base (see R9's sign-off below). The partition took 80 minutes to its
  views. The top's routed database read setup +12.3 ps and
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

  The third round started at setup +4.0 ps and hold +5.1 ps and changed
  nothing.
  Round 1 added 22 balance buffers, took out 28 and routed clean. The
  spreads are leaf means, not single registers.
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

R9's sign-off
-------------

The sign-off steps of ``make signoff`` ran in R9's folder at commit
1056107. Three configuration fixes came first, each found by a step:

- Revision C's partition failed ``[frozen]`` on two removed cells that its
  list did not name. The ECO removes the two gates of the correlators' old
  accumulate enable, whose names come from the base's synthesis, and the
  repaired RTL's synthesis named them ``_14097_`` and ``_14103_`` (a129b03).
- Revision B's repair stopped on its first run:

  .. code-block:: text

     Error: eco_repair.tcl, 70 slew violator u_loop/u_filter/_5785_/Y is a driver, which this step does not mend

  Its patch had put 21 loads on the INVx1 ``_5785_`` (net ``rev_b_n25``,
  362 ps against 320 at SS). The step now accepts a driver over the limit
  when its loads are over it too, and their buffer unloads the driver
  (4a5d44a). The repair then added two slew buffers and routed clean.
- Revision B's ``[frozen]`` list named release 1.0's removed gates and
  repeaters; ``scripts/eco_cells.tcl`` on R9's databases listed the 31 that
  the patch removes now (1056107).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (ps)
     - hold (ps)
     - other figures
   * - ``ulc_pair``
     - SIGNOFF PASS, also with ``--release``
     - +9.4
     - +2.4
     - port skew 29.3 ps at SS, clock slew 39.4 ps, IR 0.45% VDD, control mutants 15 of 20
   * - ``ulc_top``
     - SIGNOFF PASS, also with ``--release``
     - +4.1
     - +5.1
     - port skew 39.4 / 16.9 / 24.7 ps at SS / TT / FF (limit 44.45), clock slew 46.9 ps, IR 0.85% VDD and 1.45% VSS
   * - ``ulc_top_rev_b``
     - SIGNOFF FAIL on clock slew
     - +6.9
     - +7.8
     - clock slew 71.5 ps at TT against 60 on one leaf, 189 cells added or moved, port skew 26.6 ps at FF
   * - ``ulc_pair_rev_c``
     - SIGNOFF PASS, also with ``--release``
     - +9.3
     - +8.6
     - 128 cells added or moved
   * - ``ulc_top_rev_c``
     - SIGNOFF FAIL on clock slew
     - +6.9
     - +7.8
     - the same leaf as revision B's (71.5 ps); no cell added or moved against revision B's top

R6's two misses at the top are gone: hold at FF passes at +5.1 ps, and the
port registers lie within 24.7 ps of their mean at FF against R6's
44.95 ps, since the clock rules keep useful skew off their leaves and
balance them against their own mean.

Revision B's clock slew miss lies on one leaf. The patch hangs its five new
clamp-stage flops (``stage3_step[0]`` to ``[4]``) on ``clkdelay_327_clk``,
whose driver is a BUFx4 that the base top's ECO stage inserted for a leaf
move and that already drove 20 sinks; with 25 sinks and 22.7 fF the far
pins see 65.6 ps at TT in OpenSTA and 71.5 ps in the sign-off. The patch
step picks the nearest leaf without asking its driver's headroom.

The own flat timing fails func hold at FF by 0.3 ps inside ``u_pair1``:

.. code-block:: text

   -0.3  u_pair1  u_pair1/g_stream[0].u_weights/weight0[12]$_DFF_P_/QN  u_pair1/g_stream[0].u_weights/g_effective[6].value[12]$_DFF_P_/SI
   -0.1  u_pair1  u_pair1/g_stream[0].u_weights/weight1[8]$_DFF_P_/QN   u_pair1/g_stream[0].u_weights/g_effective[5].value[5]$_DFF_P_/SI

The partition alone holds +2.4 ps on that path, since its ECO stage
repairs hold only where the slack is negative. In the flat design the
clock reaches ``u_pair1``'s two entry buffers with slews of 163 and 194 ps
at FF, because the top's west partition buffer drives ``u_pair0`` and
``u_pair1`` over 49 and 65 ps of wire, against about 55 ps in the
partition's own run. Setup at SS (+4.1 ps), hold at SS (+6.1 ps) and shift
mode pass. Either a hold target of a few picoseconds in the partition's ECO
stage or a clock entry buffer beside each partition would mend it; neither
has run.

The own scripts ran on all three layouts. Scan shift, the netlist
four-state run, the clock report and the targets check pass on the base
and both revisions (the tops' port registers within ±26.9 / 18.9 / 26.4 ps
at SS / TT / FF of their mean on the base and ±24.6 / 21.0 / 28.3 ps on the
revisions, against 30). Flat timing passes on revision C (setup +6.5 ps,
hold +2.4 ps at FF), whose partition's repair leaves hold a 10 ps margin,
and fails on the base and revision B by the 0.3 ps above. The hand-off of
all three was built.

Not checked
-----------

The runs above are of the RTL at commit 1056107. The two weight-bank
faults that the restart run found afterwards (design review rows C12 and
C13) are mended in the RTL of commit 826bed5, which has no layout yet, so
no figure here describes main's RTL. ``make signoff`` ended with 25 steps
passed and 6 failed: flat timing (base and ``scripts-rev-b``), the
recorded runs of revisions B and C's tops, and their release runs, which
were stopped once the recorded runs had failed.
