Runs
====

One row a run. Up to placement, slack is setup (WNS, TNS) and hold at the slow
corner with ideal clocks and estimated parasitics; after the clock tree it is
propagated, and after routing it is read on the flow's own extraction. All
use 5% derates and the specification's uncertainty. Overflow is the global
router's, DRC the detailed router's count. Cell area is the standard cells
without taps and fillers; utilisation counts cells, taps and macros over the
core.

.. list-table::
   :header-rows: 1

   * - run
     - level, order
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - utilisation
   * - S1
     - pair, 2 (first RTL)
     - synthesis
     -
     -
     -
     -
     -
     - 59,821
     - 7,290
     -
   * - S2
     - pair, 3 (first RTL)
     - synthesis
     -
     -
     -
     -
     -
     - 71,481
     - 8,585
     -
   * - S3
     - pair, 4 (first RTL)
     - synthesis
     -
     -
     -
     -
     -
     - 80,028
     - 9,613
     -
   * - P1
     - pair, 3 (first RTL), core 112.6 x 193.6 um
     - placement
     - -3.2
     - -20.9
     - +10.9
     - not routed
     - not run
     - 74,204
     - 9,332
     - 50.56% (over the 48% limit)
   * - P2
     - pair, 3 (rotators every cycle), core 120.8 x 207.6 um
     - placement
     - -7.6
     - -71.9
     - +8.5
     - not routed
     - not run
     - 72,178
     - 9,220
     - 43.5%
   * - P3
     - pair, 3 (one rotator a stream)
     - placement
     - -9.7
     - -276.6
     - +8.8
     - not routed
     - not run
     - 64,013
     - 8,335
     - 40.0%
   * - P5
     - pair, 3, core 115.2 x 197.9 um, repair tuned
     - placement
     - +2.0
     - 0
     - +8.0
     - not routed
     - not run
     - 64,090
     - 8,344
     - 44.05%
   * - T3
     - top, on the P5 views, die 504.3 x 228.7 um
     - placement
     - +1.6
     - 0
     - +11.2
     - not routed
     - not run
     - 14,602
     - 2,174
     - 83.9% (partitions counted as macros)
   * - P6
     - pair, 2, core 115.2 x 197.9 um
     - placement
     - -5.8
     - -123.4
     - +8.4
     - not routed
     - not run
     - 53,673 (synthesis)
     - 6,672 (synthesis)
     - 38.9%
   * - P7
     - pair, 2, core 108.0 x 186.0 um
     - placement
     - +1.0
     - 0
     - +8.5
     - not routed
     - not run
     - 55,588
     - 7,198
     - 44.24%
   * - T4
     - top, on the P7 views, die 475.5 x 216.8 um
     - placement
     - +1.7
     - 0
     - +11.0
     - not routed
     - not run
     - 14,419
     - 2,154
     - 83.14% (partitions counted as macros)
   * - P8
     - pair, 2, core 108.0 x 186.0 um, first full pass
     - detailed route, stopped in fill
     - -24.7 (global route)
     - log not kept
     - +18.6 (global route)
     - 0
     - 18
     - 58,822 (global route)
     -
     - 45.7% (clock tree)
   * - P9
     - pair, as P8, trunk rule at default width
     - GDS
     - +1.8 (SS, extracted)
     - 0
     - +6.2 SS, +3.4 FF
     - 0
     - 0
     - 59,356
     - 7,574
     - 46.12%
   * - T5
     - top, on views of P8's clock tree (estimate)
     - clock tree, trials C to E (see the top clock tree record)
     - -92 (D, before repair)
     -
     - -148 (D, before repair)
     - not routed
     - not run
     -
     -
     -
   * - T6
     - top, on the P9 views, die 475.5 x 216.8 um
     - detailed route, stopped (DRT-0073 on u_pair1/clk)
     - -254.6 (global route)
     -
     - +7.7 SS, +3.7 FF (clock tree)
     - 0
     - not run
     -
     -
     - 83.65% (partitions counted as macros)
   * - T7
     - top, as T6, mirrored partitions shifted onto the M5 tracks
     - GDS
     - -287.9 (SS, flow's extraction)
     - -1,593
     - -29.4 SS, -14.2 FF (flow's extraction)
     - 0
     - 0
     - 21,794
     - 2,794
     - 83.76% (partitions counted as macros)
   * - P10
     - pair, frozen core, SRAM grid straps, inputs 15 ps early in the flow
     - GDS
     - -9.5 (SS, extracted and at sign-off)
     - -31.9
     - +11.2 SS, -2.3 FF (flow mode)
     - 0
     - 0
     - 58,672 (clock tree)
     - 7,496 (clock tree)
     - 46.85% (clock tree)
   * - P11
     - pair, as P10, setup margin 20 ps, useful skew at global route, ECO
     - GDS, full sign-off run (FAIL: one slew)
     - +4.3 (SS, sign-off)
     - 0
     - +5.2 FF, +13.6 SS (sign-off)
     - 0
     - 0
     - 59,091
     - 7,537
     - 47.06%
   * - T8
     - top, frozen die on P11's views, new clock chains, grid and margins
     - GDS, full sign-off run (OPEN on setup; FAIL on pending rows fixed by this run)
     - -22.1 (SS, sign-off)
     - -134 (flow's extraction)
     - +3.6 (sign-off)
     - 0
     - 0
     - 23,642
     - 2,971
     - 83.86% (partitions counted as macros)
   * - P12
     - pair, as P11 on 7 threads: port buffers at the pins, 80 um wire limit, names stage, ECO without clock changes
     - GDS, full sign-off run (OPEN: setup)
     - -6.2 (SS, sign-off)
     - -6.2
     - +4.0 FF, +7.8 SS (sign-off)
     - 0
     - 0 (ECO route failed, routed input kept)
     - 59,454
     - 7,581
     - 47.29%
   * - T9
     - top on P12's views, 7 threads: chains end at the scan_out pins, shared clock delays, LVT clock repair
     - GDS, full sign-off run (FAIL: port skew; OPEN: setup, levels)
     - -4.5 (SS, sign-off)
     - -5.4 (flow's extraction)
     - +2.2 worst, +4.7 FF, +6.8 SS (sign-off)
     - 0
     - 0 (ECO route failed, routed input kept)
     - 22,179
     - 2,851
     - 83.74% (partitions counted as macros)
   * - P13
     - pair, P12's route with the ECO stage mended: trunk rule off for the ECO route, useful skew instead of pin swaps, a second round
     - GDS, full sign-off run (PASS)
     - +11.1 (SS, sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 59,462
     - 7,582
     - 47.29%
   * - T10
     - top on P13's views: scan_out gated by scan_en, tree aimed at P12's port latency, ECO stage moves leaves by measured delay buffers
     - GDS, full sign-off run (FAIL: scan_out netlist, FF port skew, 2 route violations; OPEN: setup)
     - -21.4 (SS, sign-off)
     - 32 endpoints
     - +2.8 (sign-off)
     - 0
     - 2 (M3 against VSS, let through)
     - 21,668 after the tree step
     - 2,871
     - not read
   * - T11
     - top on P13's views: T10's flow with the scan_out gate ahead of the port buffer, ECO leaves judged at SS and FF, each ECO route in its own session with cells moved off supply via stacks, two ECO rounds
     - GDS, full sign-off run (PASS)
     - +6.3 (SS, sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 1 after 30 passes (M3 against VSS), 0 after the ECO
     - 21,668 after the tree step
     - 2,871
     - not read
   * - RC-P1
     - revision C in the partition, ECO on P13 (``runs/revisions.rst``)
     - GDS, full sign-off run (PASS)
     - +12.3 (SS, sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 38 added or moved
     - 7,588
     - as P13
   * - RB-T1
     - revision B at the top, ECO on T11 (``runs/revisions.rst``)
     - GDS, full sign-off run (FAIL: equivalence of integral_held in five subarrays, FF port skew 45.9 ps)
     - +6.6 (SS, sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 190 added or moved
     - 2,890
     - as T11
   * - RC-T1
     - revision C at the top, on RB-T1 with RC-P1's views
     - GDS, full sign-off run (FAIL, as RB-T1)
     - +6.6 (SS, sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 2 added against RB-T1
     - 2,890
     - as T11
   * - RB-T2
     - revision B at the top, ECO on T11, patch by proof, touched nets routed (``runs/revisions.rst``)
     - GDS, sign-off run stopped after 22 checks (slack -0.6 ps at SS; equivalence, RTL, clocks pass)
     - -0.6 (SS, sign-off)
     - -0.6
     - not read
     - 0
     - 0
     - patch 87 cells, repair 52
     - as T11
     - as T11
   * - RC-P2
     - revision C in the partition, ECO on P13, mended scripts
     - GDS, full sign-off run (PASS)
     - +11.0 (SS, sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 100 added or moved
     - as P13
     - 47.34%
   * - RB-T3
     - revision B at the top, RB-T2 with the repair to 5 ps of setup
     - GDS, full sign-off run (PASS)
     - +4.9 (SS, sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - 155 added or moved
     - as T11
     - as T11
   * - RC-T2
     - revision C at the top, on RB-T3 with RC-P2's views
     - GDS, full sign-off run (PASS)
     - +5.8 (SS, sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 17 added against RB-T3
     - as T11
     - as T11
   * - C1
     - pair, 2; P13's flow rebuilt from an empty build folder at 2c81650 (``runs/closure-base.rst``)
     - GDS, full sign-off run (PASS, not recorded; record check within 2% of P13)
     - +11.8 (SS, sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 142,474 with fill
     - 7,581.5
     - as P13
   * - T12
     - top on P13's views: T11's routed database, both ECO rounds again against closure views (``runs/closure-base.rst``)
     - GDS, full sign-off run (PASS)
     - +11.0 (SS, sign-off; flat timing +8.3)
     - 0
     - +5.4 (sign-off; flat timing +2.0)
     - 0
     - 1 after the first ECO route, 0 after its retry
     - 874 changed by the two ECO rounds
     - as T11
     - as T11
   * - RC-P3
     - revision C in the partition, on P13, scan enables from the nearest flop
     - GDS, full sign-off run (PASS)
     - +11.0 (SS, sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 100 added or moved
     - as RC-P2
     - 47.34%
   * - RB-T4
     - revision B at the top, on T12, repair against closure views
     - GDS, full sign-off run (PASS; flat setup -1.6, a miss)
     - +4.1 (SS, sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 after the retry (DRT-1231 on the first route)
     - 182 added or moved
     - as T12
     - as T12
   * - RC-T3
     - revision C at the top, on RB-T4 with RC-P3's views (superseded before its own scripts ran)
     - GDS, full sign-off run (PASS)
     - +8.2 (SS, sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 3 added or moved against RB-T4
     - as T12
     - as T12
   * - RB-T5
     - revision B at the top, RB-T4 with the narrower route retry
     - GDS, full sign-off run (PASS)
     - +3.5 (SS, sign-off; flat timing +3.5)
     - 0
     - +9.9 (sign-off; flat timing +2.0)
     - 0
     - 0 after the retry (DRT-1231 on the first route)
     - 182 added or moved (own count 163)
     - as T12
     - as T12
   * - RC-T4
     - revision C at the top, on RB-T5 with RC-P3's views
     - GDS, full sign-off run (PASS)
     - +7.6 (SS, sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 2 added or moved against RB-T5
     - as T12
     - as T12
   * - R1 pair
     - partition, release build (commit 079bc29)
     - GDS, full sign-off run (PASS)
     - +11.1 (SS, sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0
     - 59,462
     - 7,581
     - 47.29%
   * - R1 top
     - top, release build
     - GDS, full sign-off run (PASS)
     - +15.9 (SS, sign-off; flat timing +3.9)
     - 0
     - +5.6 (sign-off; flat timing +2.1)
     - 0
     - 0
     - 22,452
     - 2,873
     - 83.76%
   * - R1 rev B
     - revision B at the top, on R1 top
     - GDS, full sign-off run (PASS); flat timing fails
     - +9.0 (SS, sign-off; flat timing -2.3)
     - 0
     - +9.9 (sign-off; flat timing +2.1)
     - 0
     - 0
     - 22,582; 177 added or moved (own count 158)
     - 2,890
     - 83.77%
   * - R1 rev C pair
     - revision C in the partition, on R1 pair
     - GDS, full sign-off run (PASS)
     - +11.0 (SS, sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 59,559; 100 added or moved
     - 7,592
     - 47.34%
   * - R1 rev C top
     - revision C at the top, on R1 rev B (commit d6fd817 for its sign-off)
     - GDS, full sign-off run (PASS)
     - +9.3 (SS, sign-off; flat timing +3.9)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 22,584; 3 added or moved
     - 2,890
     - 83.77%
   * - R2 rev B
     - revision B at the top, R1 rev B with the second repair round (commit 7ff675d)
     - GDS, full sign-off run (PASS)
     - +9.3 (SS, sign-off; flat timing +3.5)
     - 0
     - +10.1 (sign-off; flat timing +2.1)
     - 0
     - 0
     - 22,584; 180 added or moved (own count 161)
     - 2,890
     - 83.77%
   * - R2 rev C pair
     - revision C in the partition, R1 rev C pair with the second repair round
     - GDS, full sign-off run (PASS)
     - +11.0 (SS, sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 59,561; 102 added or moved
     - 7,593
     - 47.34%
   * - R2 rev C top
     - revision C at the top, on R2 rev B with R2 rev C pair's views
     - GDS, full sign-off run (PASS)
     - +9.3 (SS, sign-off; flat timing +5.1 ps)
     - 0
     - +10.1 (sign-off; flat timing +4.3 ps at FF)
     - 0
     - 0
     - 22,584; 0 added or moved (one threshold swap in place)
     - 2,890
     - 83.77%
   * - R5 pair
     - partition, clean build at commit 03dcfbe (stopped in the top's detailed route)
     - GDS, full sign-off run (PASS)
     - +11.8 (SS, sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     -
     -
     -
   * - R6 pair
     - partition, clean build at commit 9b1708a, mirroring in its own session (R5's database)
     - GDS, full sign-off run (PASS, also with ``--release``)
     - +11.8 (SS, sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     -
     - 7,582
     -
   * - R6 top
     - top on R6 pair
     - GDS, full sign-off run (FAIL: hold, port skew)
     - +3.9 (SS, sign-off; flat timing +3.0)
     - 0
     - -0.9 (FF, sign-off and flat timing)
     - 0
     - 0
     -
     - 2,892
     -
   * - R6 rev C pair
     - revision C in the partition, repair in place
     - GDS, full sign-off run (PASS, also with ``--release``)
     - +11.8 (SS, sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 98 added or moved
     - 7,592
     -
   * - R9 pair
     - partition, clean build at commit bf20d63, the RTL after the reset and restart repair; sign-off at commit 1056107
     - GDS, full sign-off run (PASS at 1056107, also with ``--release``; at bf20d63 FAIL on mutants alone, control 13 of 20)
     - +9.4 (SS, sign-off)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0
     - 53,417 synthesised
     - 7,659
     - 47.68%
   * - R9 top
     - top on R9 pair, clock rules of commit 62de991, three ECO rounds
     - GDS, full sign-off run (PASS, also with ``--release``)
     - +4.1 (SS, sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 14,125 synthesised
     - 2,854
     -
   * - R9 rev B top
     - revision B on R9's top, repair in place (slew fix of commit 4a5d44a)
     - GDS, full sign-off run (FAIL: clock slew 71.5 ps at TT against 60 on one leaf)
     - +6.9 (SS, sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 189 added or moved
     - 2,872
     -
   * - R9 rev C pair
     - revision C on R9's partition, repair in place
     - GDS, full sign-off run (PASS, also with ``--release``)
     - +9.3 (SS, sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 128 added or moved
     - 7,672
     -
   * - R9 rev C top
     - revision C on R9's revision B top
     - GDS, full sign-off run (FAIL: the same clock slew miss as revision B)
     - +6.9 (SS, sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 0 added or moved
     - 2,872
     -
   * - R10 pair
     - partition, clean build at commit cf91250, the RTL with 16 raw entry slots a stream
     - final database; stopped at the top (utilisation missed), no sign-off
     - -26.3 (SS, global route after repair)
     -
     - -4.16 (placement)
     - 0
     -
     - 62,808 synthesised
     -
     - 52.42% placed, 55.08% final
   * - R11 pair
     - partition, clean build at commit b17746a, the RTL with the weight table's index queue; ECO stage from commit ac74e1f (slew step); sign-off at commit 1221b71
     - GDS, full sign-off run (PASS, also with ``--release``)
     - +15.4 (SS, sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 54,308 synthesised
     - 7,521
     - 45.47% placed
   * - R12 pair
     - partition, clean build at commit 5e83bdd (R11's layout inputs)
     - GDS, full sign-off run (PASS, also with ``--release``)
     - +15.4 (SS, sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 54,308 synthesised
     - 7,521
     - 45.47% placed
   * - R12 rev C pair
     - revision C on R12's partition, patch step of commit e93dbbc (leaf rule)
     - GDS, full sign-off run (PASS, also with ``--release``)
     - +15.2 (SS, sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 54 added or moved
     - 7,528
     -
   * - R12 top
     - top on R12's partition, two ECO rounds, resumed at commit 4d2e34c from the routed top
     - GDS, full sign-off run (PASS, also with ``--release``)
     - +12.1 (SS, sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 14,125 synthesised
     - 2,871
     -
   * - R12 rev B top
     - revision B on R12's top, patch step of commit e93dbbc (leaf rule), two repair rounds
     - GDS, full sign-off run (PASS)
     - +5.2 (SS, sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 241 added or moved
     - 2,893
     -
   * - R12 rev C top
     - revision C on R12's revision B top, two repair rounds with no change
     - GDS, full sign-off run (PASS)
     - +5.2 (SS, sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 0 added or moved
     - 2,892
     -
   * - R13 pair
     - partition, clean build at commit f6e5705 (another machine)
     - GDS, full sign-off run (PASS); stopped with its machine in its ``--release`` run
     - +15.4 (SS, sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 54,308 synthesised
     - 7,521
     -
   * - R14 pair
     - partition, clean build at commit 6c2127d
     - GDS, full sign-off run (PASS, also with ``--release``)
     - +15.4 (SS, sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 54,308 synthesised
     - 7,521
     - 46.98% routed
   * - R14 rev C pair (6c2127d)
     - revision C on R14's partition, patch step with port-register leaves passed over
     - GDS, full sign-off run (PASS, also with ``--release``)
     - +13.1 (SS, sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 52 added or moved
     - 7,528
     - 47.02% routed
   * - R14 rev C pair (b693181)
     - revision C on R14's partition, with the revision steps' route rule
     - GDS, full sign-off run (PASS, also with ``--release``)
     - +13.5 (SS, sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 51 added or moved
     - 7,528
     - 47.02% routed
   * - R14 top
     - top on R14's partition, ECO rounds
     - GDS, full sign-off run (PASS)
     - +12.1 (SS, sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 14,125 synthesised
     - 2,871
     -
   * - R14 rev B top (6c2127d)
     - revision B on R14's top, patch step with port-register leaves passed over, two repair rounds
     - routed, own clock report fails at FF (32.1 ps); its sign-off was stopped
     - +5.2 (SS, repair round 2 start)
     - 0
     - +8.0 (repair round 2 start)
     - 0
     - 0
     -
     -
     -

R13 and R14 (``runs/port-leaves.rst``) are ``make signoff`` from an empty folder on two later machines: R13 at commit f6e5705 stopped with its machine in the top's detailed route, and R14 at commit 6c2127d was resumed at commit b693181 for the revisions' route rule; the rows above give what each reached.
R12 (``runs/leaf-rule-r12.rst``) is ``make signoff`` from an empty folder with the revision patch step's leaf rule, stopped in the top's first ECO round and resumed at commit 4d2e34c.
R11 (``runs/weight-queue-r11.rst``) is the first build of the RTL with the weight table's index queue, from an empty folder; R10 (``runs/weight-slots-r10.rst``), of the RTL with raw entry slots, was stopped after its partition.
R9 (``runs/reset-restart-repair.rst``) is the first build of the repaired RTL, from an empty folder; R8 was stopped in its partition's placement and D1, a scratch build of the RTL before the repair, has no row.
R6 (``runs/rehearsal-r6.rst``) built the current clock tree and revision scripts from an empty folder; its partition equals R5's. R5 (``runs/clean-build-r5.rst``) was stopped before its top was routed; its partition's clock tree stage mirrored one cell differently from R1's, which led to C2 (``runs/clock-tree-repeat.rst``), a scratch study of that stage with no row here. R3 and R4 (``runs/release-1.0-r4.rst``) built no database: in R2's folder they signed off the same databases again after the revision benches gained large delay steps, with the same slack and cell figures. R2 (``runs/release-1.0-r2.rst``) rebuilt the revisions with a second repair round in a copy of R1's build folder; its base partition and top are R1's databases, signed off again with the same figures. R1 is the release build of all five configurations (``runs/release-1.0.rst``); its partition and revision C partition equal P13 and RC-P3 byte for byte. P13 and T12 were the partition and top before it, T11 the top before it (same database up to the ECO stage), T10 before that, and P12 and T9 the pair before those (``runs/closure-base.rst``); revision runs are in ``runs/revisions.rst`` (RB-T5, RC-P3 and RC-T4 were the revisions before R1);
P11 and T8 closed the first round on the frozen outline; P9 and T7 were the
last on the trial outline.
The SLVT share of P9 is 31.1% of cells. The top's slack rests on the
partition's timing views and on typical-only SRAM views, so it is an
estimate. ``runs/signoff.csv`` is written by ``signoff run --record`` and
holds the figures of each level's last recorded full run.
