# Vitosha-ULC

Vitosha-ULC is the uplink hybrid subarray combiner of an FR2 massive-MIMO radio
unit, in ASAP7 at 1.125 GHz. It takes the eight 8-bit I/Q subarray streams,
aligns each with a Farrow fractional delay and the matching carrier phase,
weights them into two uplink layers and sums the layers, one complex sample per
subarray per cycle. Early, prompt and late correlators against a pilot and one
shared loop filter track each subarray's delay. The design is `ulc_top` with
four copies of the hardened partition `ulc_pair` (two subarrays each) and 18
SRAMs.

![routed partition ulc_pair](doc/images/ulc_pair_routed.png)

The routed partition, run P13 (the release build R1 rebuilt it byte for
byte): stream pins at the bottom, delay-line SRAMs in the south corners,
weight SRAMs at mid-height on the sides.

**Status: release 1.0 is commit 7efb57b, built by `make signoff` from a
clean checkout with an empty build folder (run R1, `runs/release-1.0.rst`);
there every configuration ended SIGNOFF PASS and every own script passed
but flat timing of revision B's top (-2.3 ps, func setup at SS). After the
release, each revision's timing repair runs a second round on its first
round's routed result and routes the nets of the cells whose threshold it
swaps. Run R2 (`runs/release-1.0-r2.rst`) rebuilt what that changes, in a
copy of R1's build folder (make redoes a stage only where its inputs'
content differs, so the base databases are R1's), and ran every step of
`make signoff` again, at commit 7ff675d: all 24 steps passed, every
configuration ends SIGNOFF PASS, each in its own recorded run, and every
own script passes on the base and both revisions. Both revisions' benches
then gained nine large delay steps a subarray in their `window` run, which
catch a mutant that had survived revision C's top's draw, and `make
signoff`'s steps now depend on the sources that they read. Run R4
(`runs/release-1.0-r4.rst`) went on in R2's folder at commit 516c319 and
ran every one of the 24 steps again: all passed, with R2's figures and one
survivor fewer. R2 and R4 are not clean builds, so this state is not called
a release; a release after 1.0 needs `make signoff` from a clean checkout
again.** Every level is built on the outline frozen at RTL freeze, each
stage on 7 pinned threads, each sign-off run on 4 (5 in R4).

- Base: the partition (R1's database, identical to P13) ends **SIGNOFF
  PASS**, 28 checks, setup +11.1 ps at SS, hold +5.5 ps; the top ends
  **SIGNOFF PASS**, 29 checks, setup +15.9 ps at SS, hold +5.6 ps at FF,
  port skew 34.9 ps at FF against 44.45. Flat timing of both levels passes
  (func setup +3.9 ps at SS, hold +2.1 ps at FF).
- Revision B (top): **SIGNOFF PASS**, 30 checks, setup +9.3 ps, hold
  +10.1 ps, 180 ECO cells against 250 (own count 161), loop latency 21
  cycles. Flat timing passes (func setup +3.5 ps at SS, hold +2.1 ps at
  FF); in R1 it missed by 2.3 ps (see the known weaknesses).
- Revision C: the partition ends **SIGNOFF PASS**, 29 checks, setup
  +11.0 ps, hold +10.1 ps, 102 ECO cells; the top ends
  **SIGNOFF PASS**, 30 checks, setup +9.3 ps, hold +10.1 ps, no cell added
  or moved against revision B's top (one threshold swap in place). Flat
  timing passes (func setup +5.1 ps at SS, hold +4.3 ps at FF).

How R1 ran, plainly: it started at commit 9278796, whose step graph had
no rule for three files that only a stage's script writes (the two scan
chain lists and the top's final netlist). make built the partition and
the top to GDS and could start no step that reads them. Commit 079bc29
adds the three rules and nothing else, and the same build folder went on
under it; no stage's inputs differ between the two, so no stage ran
twice. Revision C's top `[frozen]` exception list named RC-T4's moved
repeater (`place2397`), while the own cell count of this build showed that
its repair had moved another (`wire3639`); its sign-off run was stopped
six minutes in, and commit d6fd817 named the new cell.

How R2 ran, plainly: its first revision C top, under commit 6caab3a, came
from a repair that only swapped one repeater's threshold and so routed
nothing, and the command failed its routing, LVS and parasitics checks on
that repeater's two nets, which had no wires (the incremental global
route's end takes them). Commit 7ff675d routes a swapped cell's nets;
revision B's and revision C's partition's repairs, run again under it,
gave the same databases byte for byte, and revision C's top was rebuilt.
Revision C's top's `[frozen]` exception list is empty (commit 95c0ce5)
since no repair of R2 moved a cell there. The list depends on which cell
a repair happens to upsize, so a rebuild can need it changed again (see
the known weaknesses).

How R3 and R4 ran, plainly: R3, at commit df0db81 in R2's folder, signed
off revision C's two configurations again after revision C's bench gained
the steps. That commit's step graph did not see the bench, so the two
steps' status files were removed by hand; R3 was stopped during revision
C's scripts once revision B's bench was to get the steps too. R4, at
commit 516c319 after the graph learned the sources, ran all 24 steps. In
both, the revisions' synthesis ran again (its inputs hold the bench
patches) and gave the same netlists, so no stage after it ran.

`signoff/pending` holds the six survivors of the partition's and the
top's mutants that the earlier runs found, which the revisions' draws
meet too; each row gives its reason. Revision C's top had a seventh in R1
and R2, a refill-lane mutant of the delay line that its bench never
reached (listed from R2 on); the added steps catch it in R3 and R4.

![routed top ulc_top](doc/images/ulc_top_routed.png)

The routed top, run R1: the four partitions in a row, the configuration
decoder and pilot SRAMs in the west column, the adder tree, loop filter and
output FIFOs in the north strip.

## RTL freeze

The RTL is frozen as of this revision. A later RTL change needs a reason from a
report, a review or a failing test.

The outline is fixed from the routed trial (run P9). The partition used
9,266 um2 of cells, taps and SRAMs, 46.12% of the trial core of 108.0 x
186.03 um. To land the base at 47.25%, which keeps half a point below 48% for
the late changes, the core becomes 105.408 x 186.03 um (1,952 sites by 689
rows, 19,609 um2). The top's die follows from the partition, the west column,
the channels and the strips: 465.156 x 216.81 um (100,850 um2), against
475.5 x 216.8 um on the trial outline. Runs P10, P11 and T8 are built on the
frozen outline; P11 routes at 47.06%.

## Targets

Figures are from run R4 (`runs/release-1.0-r4.rst`), on the frozen
outline, at commit 516c319, in R2's build folder: the revisions'
databases are R2's (`runs/release-1.0-r2.rst`, commit 7ff675d) and the
base's are R1's (built at commit 079bc29, `runs/release-1.0.rst`); every
sign-off run and script ran again in R4 and gave R2's figures, but for
the revisions' mutants and revision B's coverage, which the benches'
added steps change. Release 1.0's own figures (R1) are in its record;
they differ from R2's only on the revisions. Slack is the
command's, on its own extraction, with 5% derates; flat timing is the own
script's, on the same extractions. SRAM timing rests on typical-only
views, so it is an estimate. Earlier runs (P13, T12, RB-T5, RC-P3, RC-T4)
are in `runs/`.

| target | limit | base (R1 databases, R4 runs) | revision B (R2 database, R4 runs; top) | revision C (R2 databases, R4 runs) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | pair PASS, top PASS | PASS | pair PASS, top PASS |
| setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty | pair +11.1 ps, top +15.9 ps (flat timing +3.9 ps) | +9.3 ps (flat timing +3.5 ps) | pair +11.0 ps; top +9.3 ps (flat timing +5.1 ps) |
| hold at SS, TT and FF | 8 ps uncertainty | pair +5.5 ps, top +5.6 ps (flat timing +2.1 ps at FF) | +10.1 ps (flat timing +2.1 ps at FF) | pair +10.1 ps; top +10.1 ps (flat timing +4.3 ps at FF) |
| scan shift mode | 10 ns | setup met at both levels | met | met |
| port-register spread | 30 ps about the mean | pair ±23.7 / 17.2 / 13.3 ps, top ±22.2 / 17.0 / 26.2 ps at SS / TT / FF (own report); sign-off port skew at the top 34.9 ps at FF (limit 44.45) | own report ±20.8 / 17.6 / 26.9 ps; sign-off port skew 34.4 ps at FF | own report ±20.8 / 17.6 / 26.9; sign-off port skew pair 27.0 ps, top 34.4 ps |
| clock slew | 320 ps any pin SS | met at both levels (pair 49.9 ps, top 52.6 ps) | met | met |
| data slew | 320 ps | met at both levels | met | met |
| partition utilisation | 48% | 47.29% | base partition | 47.34% |
| channels between partitions | at most 8 um | 5.976 to 6.024 um | unchanged outline | unchanged outline |
| SLVT share of cells | at most 35% | pair 33.8%, top 18.4%, design 32.5% | top 18.4%, design 32.5% | pair 33.8%, top 18.4%, design 32.5% |
| static IR drop a rail | 0.5% partition, 2.5% top, 3% sum | pair 0.385%, top 1.45%; sum 1.46% VDD and 1.84% VSS | top 1.45%; sum 1.46% VDD and 1.84% VSS | pair 0.38%, top 1.45%; sum 1.46% VDD and 1.84% VSS |
| DRC | no class beyond a stock block's | passes at both levels | passes | passes at both levels |
| LVS | clean | passes at both levels (metal traced to pins; the kit has no LVS deck) | passes | passes at both levels |
| routing layers | M1-M6 partition, M1-M7 top | held by the flow and the floorplan check | held | held |
| loop latency | at most 24 cycles | 20 (sign-off bench) | 21 (sign-off bench, RTL and final netlist) | 21 at both levels |
| ECO cells added or moved | at most 250 a level | - | 180 (own count 161) | pair 102, top 0 against revision B's top (one threshold swap in place) |
| throughput | 1 sample per cycle per layer | 1.0000 over 4,096 cycles | 1 (sign-off bench) | 1 (sign-off bench) |
| coverage | 90% lines and branches | top 98.6% and 97.4%, pair 99.7% and 99.2% | 99.6% and 99.0% (98.8% branches in R2) | pair 99.7% and 99.2%; top 99.9% and 99.5% |

## Verification

The self-checking bench (`tb/`) drives `ulc_top` against a bit-true model of
the specification in eleven runs (workload, ready, reset, boundary, windup,
framing, cancel, window, preset, tables, integral). All pass on RTL and on the
partition's final netlist. Coverage is in CI. The top's mutants pass with
one survivor below the pair sum's rounding point, which changes no output (the
reason is in `signoff/pending`). The partition's mutants pass with 27 of 30
caught (control 18 of 20). A run with samples marked not valid inside the
pilot windows caught the correlator's sum-enable mutant. The five survivors
left change no output under any input that the specification allows, by
reasoning and by probes in all eleven runs, and each is listed with its
reason in `signoff/pending`.

Revisions B and C are patches (`eco/`), each revision's bench passing on
its RTL (`make rev-b-src rev-c-src`; the eleven base runs and one revision
run, `revision_b` or `revision_c`; their `window` run ends with nine large
delay steps on each subarray, one at each pair of the lane being written
and the new delay's lag lane, which the revisions' clamp otherwise leaves
unmet on some streams), and ECOs on the routed base database
(`flow/scripts/eco_patch.tcl`, `flow/scripts/eco_revision.tcl`,
`flow/scripts/eco_repair.tcl`, `scripts/eco_cells.tcl`, the Makefile's ECO
section), each with its sign-off configuration (`signoff/*_rev_*.toml`,
with a `[frozen]` table against the base) and hand-off rules (`make
handoff`). In the release build R1 and again in R2 every level of both
revisions is built and signed off, and R4 signed them off again with the
added steps (`runs/release-1.0.rst`, `runs/release-1.0-r2.rst`,
`runs/release-1.0-r4.rst`; the earlier runs RB-T5, RC-P3 and RC-T4 are in
`runs/revisions.rst`), and `make signoff` built the twelve hand-off files
of each level of each release (nothing built is committed). The
revisions' mutants catch 29 of 30 at each top (the survivor is the pair
sum's, as at the base) and 27 of 30 in revision C's partition (the base
partition's five survivors).

The project's own scripts cover what the command does not measure:

| script | what it does | state |
|---|---|---|
| `scripts/scan_shift.py` (`make scan-shift`) | flushes a pattern through every chain of both final netlists | passes in R4 as in R2 on the base, revision B and revision C (every chain of both levels) |
| `scripts/four_state.sh` (`make four-state`) | Icarus four-state run of the top's RTL; no control output unknown after reset | passes in R4 as in R2, 12 control bits known in each of 1,030 cycles |
| `scripts/four_state.sh --netlist` (`make four-state-netlist`) | the same on the final netlists of both levels, every flop and memory unknown at the start but the correlators' sums (random after reset, two seeds, see below), reset of the specified 8 cycles | passes in R4 as in R2 on the base, revision B and revision C (both seeds, layer data known in 612 valid cycles a layer); fails on a reset of 4 cycles |
| `scripts/clock_report.tcl` (`make clock-report`) | skew, insertion delay and port-register spread at each corner | passes in R4 as in R2: partition ±23.7 / 17.2 / 13.3 ps at SS / TT / FF (revision C's ±23.7 / 17.2 / 13.3), base top ±22.2 / 17.0 / 26.2, revision B ±20.8 / 17.6 / 26.9, revision C ±20.8 / 17.6 / 26.9 ps |
| `scripts/flat_timing.tcl` (`make flat-timing`) | flat timing of both levels in sta at SS and FF in both modes, port budgets from the top's own registers | passes in R4 as in R2 on the base (func setup +3.9 ps at SS, hold +6.1 ps at SS and +2.1 ps at FF; shift hold +6.1 and +2.4 ps), on revision B (func setup +3.5 ps at SS, hold +7.7 and +2.1 ps; shift hold +10.9 and +6.3 ps) and on revision C (func setup +5.1 ps at SS, hold +11.3 ps at SS and +4.3 ps at FF; shift hold +11.3 and +9.9 ps); in R1 it failed on revision B (func setup -2.3 ps at SS, see the known weaknesses) |
| `scripts/check_targets.tcl` (`make check-targets`) | utilisation, channels, SLVT share, IR-drop sum of both levels | passes in R4 as in R2 on the base (IR sum 1.46% VDD, 1.84% VSS), revision B (1.46%, 1.84%) and revision C (utilisation 47.34%; 1.46%, 1.84%) |
| `scripts/eco_cells.tcl` (`make eco-cells`) | cells added, removed, resized and moved by each revision against its start, and any clock-tree change | passes in R4 as in R2: revision B 161 of 250 (the command counts 180, renamed flops as added), revision C partition 102, revision C top 0 against revision B's top (one resized in place); no clock-tree change |
| `scripts/check_floorplan.tcl` (`make check-pair`) | floorplan and scan targets on the placed database | passes, in CI |

Each fails on a bad input in `tests/cases/` (`make scripts-bad-inputs
sim-bad-inputs eco-cells-bad-inputs eco-timing-bad-input`, and the
floorplan check in CI).

Known weaknesses and misses:

- The four-state run of the RTL is X-optimistic (a clock gate left without
  its reset made SRAM addresses unknown without any output turning X), and
  it passes with a reset of 5 cycles against the specified 8.
- The netlist four-state run gives the correlators' sums random 0 and 1
  after reset (`tests/cases/four_state_unreset.txt`, two seeds), and keeps
  every other flop and memory unknown. The sums have no reset by design and
  are cleared on the first chip of each pilot window; the netlist's clear
  passes an AO21 of one sum bit's Q and QN, which is 0 for either value but
  unknown for an unknown bit, and that pessimism alone made layer1 data
  unknown in cycle 323 on T11 (traced gate by gate; the whole clear cone
  evaluated to a known value for every value of its unknown inputs). With
  the seeding the run passes on T12 and P13, on RB-T5 and on RC-T4 with
  RC-P3; a reset of 4 cycles still fails (a layer valid unknown on
  release), but 5 to 7 cycles cannot be told from 8 by unknown values
  alone, and an unknown that starts in a seeded sum is not seen.
- The partitions' timing views carry no derate of the partition's own
  paths (OpenSTA's `write_timing_model` ignores `set_timing_derate` by
  design), and their setup and hold checks are scalars, blind to the slew
  at the pin. Read path by path on T11 at SS, the view's setup arc on
  `pcfg_entry[7]` was 25.4 ps lighter than the flat path inside `u_pair3`,
  21.8 ps of it the 5% derates, and flat timing missed func setup there by
  19.2 ps while the sign-off read +6.3 ps. The top's ECO rounds and the
  revisions' repairs now read closure views, which carry each pin's gap
  between flat timing and the view, measured on the routed top (up to
  54.6 ps late and 36.6 ps early at SS), and flat timing passes on T12,
  RB-T5 and RC-T4, in R1 on the base and revision C but not on revision B
  (see below), and in R2 on the base and both revisions. A pin takes the largest gap of its four copies, so the
  repair does more than flat timing needs at the others (`u_pair3`'s
  `pcfg_entry[7]` read -26.3 ps on the closure views against -19.2 ps
  flat, before T12's repair). The hand-off views are unchanged and carry
  the same blind spot (`doc/integration.rst`).
- Flat timing reads the partition's own hold at FF below the partition's
  sign-off: +2.1 ps on `u_pair1`'s weight registers in R1 (T12 +2.0) against
  +5.5 ps for the partition alone, since each copy's clock comes through the top's tree. It
  passes, with little to spare.
- The scan shift's bad inputs are derived from the real chain list at run
  time (one flop moved from chain 1 to chain 0, one parity flipped), so they
  fail whatever the chain lengths.
- The ECO stage's leaf moves use whole delay buffers. Leaves whose wires
  make them early at SS and late at FF (the stream input registers along the
  south strip) cannot be brought nearer by a whole buffer and stay as they
  are; the port registers still lie within 28 ps of their mean at FF.
- The top's detailed route ran out of memory once (21 GB in its stubborn-tile
  passes) while other runs shared the machine; it runs alone now.
- The revision ECO's patch step pairs nets by random simulation. A term
  that random words never reach was missed once (revision B's clamp in the
  integral gates' enables, RB-T1, found by the command's equivalence); a
  pair whose revision cone reads a register that the base cone does not is
  now proved by Yosys's SAT solver before it is taken. A rare difference
  between cones that read the same registers would still pass the patch
  step; the command's equivalence check is what proves each revision.
- A revision may not touch the clock tree, yet its new flops load existing
  leaves and its rerouted nets lie beside clock wires. In RB-T3 the new
  filter flops took the scan enable of the next flop of their chain, in
  the west column; that net, routed again, ran along a clock trunk and
  made 81 port registers 5.6 ps later at FF, and the own clock report read
  30.0 ps against 30. A new flop now takes the nearest scan flop's enable,
  and RB-T5 reads 28.6 ps at FF (T12 27.9 ps).
- Flat timing of revision B's top missed in R1 (-2.3 ps, func setup at
  SS, `pcfg_data[27]` into `u_pair3`). The revision repair read the pin
  at +4.2 ps flat, below its 5 ps margin, and upsized a repeater of that
  bit (`wire3844`) on the wire that it had; the route then gave the
  repeater's net 12.9 ps more wire delay, more than the 10.2 ps that the
  larger cell saved. Each revision's repair now runs a second round that
  reads the first round's routed result; in R2 it read that pin at
  -2.26 ps, as flat timing had, and mended it. The second round's own
  route is not read again by a third, so a net that it reroutes can still
  lose what the round read; the own flat timing is what shows it.
- The `[frozen]` exception list of revision C's top names the cells that
  its repair moves. R1's repair moved `wire3639`, R2's moved none (the
  list is empty). The top's clock tree stage does not repeat bit for bit
  from the same inputs (R1's top matches T11 up to placement and differs
  from there), so a rebuild of the base can upsize another cell and fail
  `[frozen]` until the list names it. Two scratch runs of that stage on R2's
  placed top (commit 516c319's scripts) wrote the same tree database byte
  for byte and final databases that differ only in the orientation of 10
  cells (9 against R1's), after the stage's `optimize_mirroring`
  (DPL-0020: 9,490 against 9,494 cells mirrored); locations and masters
  are equal. OpenROAD has a change titled "dpl: make optimize_mirroring
  deterministic"; the installed build still varies here. The partition's
  stage varies the same way: a clean build started after R4 (commit
  03dcfbe) matched R1's partition byte for byte through placement, and its
  clock-tree stage flipped one cell differently (DPL-0020: 14,609 against
  14,610 mirrored), so its later stages differ from R1's and P13's. That
  build (R5) signed its partition off all the same (SIGNOFF PASS, setup
  +11.8 ps, hold +5.8 ps, against R1's +11.1 and +5.5) and was stopped in
  the top's detailed route; it is no release, and its figures are nowhere
  else in these documents.
  Leaving the call out would change the base databases, and is not done. A repair that keeps base cells in
  place at a revision would remove the dependence; it has not been built.
- A repair that only swapped thresholds routed nothing and left the
  swapped cell's nets without wires (R2's first revision C top, `wire3654`;
  the incremental global route's end takes them). The repair now routes
  those nets; the fault was found by the command's routing, LVS and
  parasitics checks, not by an own check.
- The Makefile takes no lock on the build folder: two make calls on one
  folder at once can run the same stage in the same folder. R2 met this
  once, a second make stopped after a few seconds, which overwrote one
  extraction log (`runs/release-1.0-r2.rst`).
- Revision C's top signed off in R1 and R2 with a mutant surviving that
  no document listed until R2: the delay line's refill lane in its borrow
  branch, which shows only after a large delay step at two of the nine
  pairs of write lane and lag lane. The revisions' clamp removed the
  loop's large steps through which the base bench meets every pair, and
  revision C's runs never met those two on `u_pair0`'s stream 0. Both
  revisions' `window` runs now step through all nine pairs on every
  subarray, and R3 and R4 catch the mutant. The pairs were counted by a
  display in a scratch copy of the delay line, once; no bench check
  asserts that every pair is met, so a later change of the run's timing
  could lose a pair without a failure. The base bench, frozen, has no
  aimed steps and meets all nine pairs through its loop.
- Until commit e290fb0 a step of `make signoff` depended on its builds,
  its configuration and the Makefile only, so a change to the bench alone
  left every sign-off run standing as passed; R3 removed two steps'
  status files by hand. Each step now also depends on the sources that it
  reads. Every step still depends on the whole Makefile, so any change to
  it reruns every step (R4).
- A revision ECO stage whose patch is empty copied its start database with
  the start's file time, so make judged that stage out of date on every
  call and ran it again (30 s in R1; the result was the same to the byte,
  so nothing after it reran). The stage now touches its database; in R2
  revision C's top's ECO stage ran once and later make calls left it.
- Revision B's first repair route stopped in RB-T3 to RB-T5 (not in R1)
  on one scan enable pin without an access point (DRT-1231, at
  `u_timebase/g_copy[2].u_copy/tb_pilot_window`) and passes on the retry.
  The retry cleared 235 nets in RB-T4, every net whose pins' box spans the
  flop, the configuration broadcast among them, and flat setup on that
  broadcast then missed by 1.6 ps; it now first clears only the nets with
  a pin near the flop (68 in RB-T5). Why the pin loses its access point
  is not known. In RB-T5 the cells within 2 um of the flop are the same
  before and after the edit (but for the fillers, which the route goes
  without and which come back after it), its scan enable (net531) keeps
  its loads and its wiring, and the error comes in a routing pass (at 60%
  of the first), not at pin access. OpenROAD's router has a reported
  fault of the same kind (the issue "DRT: [ERROR DRT-1231] Pin _22197_/B does not have
  access point", where pin access had found a point that detailed
  routing then did not see); that it is the same fault is not shown.

## Test command

    make ci

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants,coverage`
on the top and `--only lock,design,bench,coverage` on the partition, the
partition's flow through global placement with the floorplan check (and that
check failing on two bad settings files), `signoff run --early` on the placed
partition and on the synthesised top, and `make signoff-graph`: `make -n -k
signoff-steps` on an empty folder, which fails when a step reads a file
that no rule makes (R1 met three such files; its bad input names a view
that nothing builds). The steps run side by side, each on its
own threads; only the early runs wait for the database they read. From a
clean worktree of commit 4c25b52 it passed 7 of 7 steps in about 11
minutes at low priority beside R4's revision scripts (`.ci/run` with an
empty HOME); the partition's flow through global placement (623 s
there, 420 s on an idle machine) sets the length.

## Building

| command | builds |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` on each, the project's own scripts, both revisions (their ECOs, `signoff run --record` on each revision's configuration, the cell count, the own scripts on each revision) and the hand-off; the steps run three at a time as soon as what they read is built, each with its log in `build/signoff_steps` and `NAME.status` when it passed or `NAME.failed` when it did not; its longest chain takes hours, so a stopped run goes on with `make signoff` again, which keeps every stage database and every passed step whose inputs have not changed: its builds, its configuration, the sources that it reads (RTL, bench, test cases, scripts) and the Makefile (`make signoff-clean` forgets the steps, not the builds) |
| `make eco-top-b`, `eco-pair-c`, `eco-top-c` | a revision's ECO database and its timing check |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode, for the base and each revision, under `build/handoff/RELEASE/LEVEL` |
| `make gds-pair views-pair` | the partition to GDS, and its LEF and Liberty for the top (one corner a session) |
| `make gds-top` | the top to GDS (needs the partition's views) |
| `make place-pair`, `cts-pair`, `global-route-pair`, `route-pair` | the partition up to a stage; `-top` likewise |
| `make synth-pair FARROW_ORDER=3` | a trial at another order, in `build/ulc_pair_o3` |
| `make check-pair`, `make check-top` | the floorplan and scan check on the placed database |
| `make bumps` | the top's bump feed points for the IR check, from its power grid |

A stage is redone only when the content of its inputs changes. `build/` may be
a link to a cache folder. Every stage runs on 7 threads (`NUM_CORES`, pinned
in the Makefile), so that two levels fit side by side. Rebuilds have
repeated the stages up to placement byte for byte, and the clock-tree
stage's `optimize_mirroring` has flipped one to ten cells differently at
both levels, after which the later stages differ (see the known
weaknesses); runs P11 and T8 used 10 to 12, P12, T9, P13 and T10 used 7.

The stages of each level are synthesis, floorplan, scan, power grid, global
and detailed placement, clock tree, global route (with repair and useful
skew), detailed route, the ECO stage (`10_eco`) and the final reports and
hand-off files. The ECO stage extracts the routed database and, in the main
sign-off mode, moves the top's clock leaves that lie more than 20 ps from
the register mean at SS or at FF by measured delay buffers (the number that
brings the worse corner nearest the mean), meets setup misses by useful
skew on the capturing leaf and by sizing and threshold swaps (to 3 ps),
and adds hold buffers, with every other cell locked. At the top it times
the partitions through closure views: a late and an early copy of each
timing view whose arcs carry, pin by pin, the gap between flat timing and
the view measured on the routed top (`flow/scripts/boundary_slacks.tcl`,
`flow/scripts/gap_views.py`), since the views carry no derate of the
partition's own paths. A revision's repair reads them too. It then routes the changed nets
again, with the clock trunks' double-spacing rule taken off. Each detailed
route runs in an OpenROAD session of its own, at most three: a route that
leaves a violation is retried after the nets around it are cleared and,
where the violation lies against a supply via stack, after the cells whose
pin lies under the stack are moved out from under it; a pin that loses its
access point gets the same clearing. The second route clears only signal
nets with a pin within a micron, the third every signal net whose pins
span that window; clock wires are never cleared. When no route ends clean, the routed
input goes on. Both levels run the stage twice, the second time on the
first one's routed result, so that leaf moves and useful skew are judged
again on their wires. A revision's repair (sizing, threshold swaps and
hold buffers, `flow/scripts/eco_repair.tcl`) runs twice in the same way.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the asap7
platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, KLayout, Verilator
and Icarus Verilog.

## Documents

- `doc/plan.rst`: the specification, with data flow, formats, floorplan,
  clocking, resets, clock trees and the loop latency budget
- `doc/interface.rst`: ports, packets, registers and the outcome where
  requests meet
- `doc/design_review.rst`: the review table
- `doc/revisions.rst`: the plans of revisions B and C, the two late
  changes, whose RTL, model and bench changes are patches in `eco/`
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and records
