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

The routed partition, run R11 (commit ac74e1f): stream pins at the
bottom, delay-line SRAMs in the south corners, weight SRAMs at mid-height
on the sides.

## Status

Main's RTL (commit b17746a and later) carries the reset and restart
repair with the weight table's index queue: the table queues the entry
index of each prefetched symbol (11 slots) and reads the symbol's entry
at its start into one register of rotator operands a stream. Every sample
takes its own symbol's entry through any sequence of stops and starts
that the specification allows (design review row C11), and the partition
places at 45.47% against the specification's 48% on the frozen outline
(52.42% with the raw entry slots of commit cf91250, run R10).

**The design is not signed off.** The own clock report failed the
port-register spread on revision B's and revision C's tops in R12 (32.1 ps
at FF against 30), and no `make signoff` of any commit has run end to end.

Two changes to the revision ECO steps aim at that spread
(`runs/port-leaves.rst`, which gives the traces):

- New flops join no clock leaf that clocks a port register (commit
  6c2127d). On revision C's partition a leaf that took four new flops had
  made its port registers 4.3 to 4.6 ps later; with the change they move by
  at most 0.5 ps.
- Every net that a revision's patch or repair routes again keeps twice the
  spacing on M4 and above, where the clock trunks run (commit b693181). On
  revision B's top two nets of the patch step had run beside an M4 trunk
  and made every register below it, `sa_valid_reg[0]` among them, 8.5 ps
  later at FF. The leaf change alone left revision B's top as R12 left it
  (32.1 ps at FF).

Run R14 (`runs/port-leaves.rst`) is `make signoff` from an empty folder at
commit 6c2127d, resumed at commit b693181 on the same build folder after
the base and revision C's partition had signed off. At the time of this
commit:

- The partition ends **SIGNOFF PASS**, also with `--release` (setup
  +15.4 ps at SS, hold +10.0 ps, clock slew 51.3 ps, 46.98% routed), and
  the top ends **SIGNOFF PASS**, also with `--release` (setup +12.1 ps at
  SS, hold +6.7 ps, clock slew 52.2 ps, port skew 27.5 / 16.9 / 23.5 ps),
  with R12's figures. The own scripts pass on the base: clock report (top
  22.5 / 16.8 / 23.9 ps at SS / TT / FF), flat timing (setup +8.1 ps,
  hold +5.8 ps at FF), target check (IR sum 1.26% VDD and 1.80% VSS),
  scan shift, four-state runs, and the base hand-off.
- Revision C's partition at commit 6c2127d ended **SIGNOFF PASS**, also
  with `--release` (setup +13.1 ps at SS, hold +10.0 ps, 52 cells added
  or moved, port registers 8.1 / 9.4 / 11.2 ps from their mean against the
  base's 8.1 / 9.6 / 11.4 ps). At commit b693181 it was built again
  and ends **SIGNOFF PASS** (setup +13.5 ps at SS, hold +10.0 ps, clock
  slew 51.3 ps on a base leaf, 51 cells added or moved, port registers
  8.1 / 9.7 / 11.4 ps by the own clock report run by hand on its sign-off
  extraction), also with `--release`.
- Revision B's top at commit 6c2127d: the own clock report on the flow's
  extraction fails at FF as in R12 (25.0 / 25.5 / 32.1 ps); its sign-off
  step was stopped when `make signoff` was stopped. At commit b693181 its
  patch step's route, with the new rule on 637 nets, is still running: its
  first pass took 19.5 minutes and left 2,640 violations (3.8 minutes and
  1,425 with the old route), the next four 25.7, 16.5, 15.7 and 9.9
  minutes, and the fifth left 27 violations at 11:56. Its repair
  rounds, sign-off, `--release` run and own scripts have not run.
- Revision C's top waits for revision B's top. Its sign-off, `--release`
  run and own scripts, and the hand-off of both revisions, have not run.
- R14 had not ended at this commit, so none of its steps on the revision
  tops stand as results, and no figure of this README's targets table
  comes from it.

Run R12 (`runs/leaf-rule-r12.rst`, commits 5e83bdd to cc75165, resumed at
commit 4d2e34c) is the last layout whose five configurations all reached
sign-off, and the figures below are its own unless a line names R14. Its
partition, top and revision C's partition end **SIGNOFF PASS**, also with
`--release`. Revision B's and revision C's tops end **SIGNOFF PASS** only
in sign-off runs started by hand after `make signoff`'s own steps for them
were stopped, their `--release` runs had not ended, the target check could
not read their IR-drop sum, and the own clock report fails on both (port
registers 25.0 / 25.5 / 32.1 ps from their mean at SS / TT / FF). R14's
base partition and top, and its revision B top with the leaf change
alone, repeat R12's figures to the last digit.

`signoff/pending` holds what stays open, each with its figure and cause.
Release 1.0 (commit 7efb57b, run R1, `runs/release-1.0.rst`) signed off
all five configurations on the RTL before the reset and restart repair.
Every level is built on the outline frozen at RTL freeze, each stage on 7
pinned threads.

![routed top ulc_top](doc/images/ulc_top_routed.png)

The routed top, run R12 (commit 4d2e34c): the four partitions in a row,
the configuration decoder and pilot SRAMs in the west column, the adder
tree, loop filter and output FIFOs in the north strip.

## RTL freeze

The RTL is frozen as of this revision. A later RTL change needs a reason from a
report, a review or a failing test; the reset and restart repair (design
review rows C1 to C13) is the one change since release 1.0.

The outline is fixed from the routed trial (run P9). The partition used
9,266 um2 of cells, taps and SRAMs, 46.12% of the trial core of 108.0 x
186.03 um. To land the base at 47.25%, which keeps half a point below 48% for
the late changes, the core becomes 105.408 x 186.03 um (1,952 sites by 689
rows, 19,609 um2). The top's die follows from the partition, the west column,
the channels and the strips: 465.156 x 216.81 um (100,850 um2), against
475.5 x 216.8 um on the trial outline. Runs P10, P11 and T8 are built on the
frozen outline; P11 routes at 47.06%.

## Targets

Every column is run R12 (`runs/leaf-rule-r12.rst`): the base partition and
top, revision B's top on the base partition, and revision C's partition
and its top. Slack is the command's, on its own extraction, with 5%
derates; flat timing is the own script's, on the same extractions. SRAM
timing rests on typical-only views, so it is an estimate.

| target | limit | base (R12) | revision B (top, R12) | revision C (R12) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | pair PASS (also `--release`); top PASS (also `--release`) | PASS (`--release` run not ended) | pair PASS (also `--release`); top PASS (`--release` run not ended) |
| setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty | pair +15.4 ps; top +12.1 ps (flat timing +8.1 ps) | +5.2 ps (flat timing +5.2 ps) | pair +15.2 ps; top +5.2 ps (flat timing +5.2 ps) |
| hold at SS, TT and FF | 8 ps uncertainty | pair +10.0 ps; top +6.7 ps (flat timing +5.8 ps at FF) | +10.3 ps (flat timing +5.8 ps at FF) | pair +10.0 ps; top +10.3 ps (flat timing +5.8 ps at FF) |
| scan shift mode | 10 ns | met | met | met |
| port-register spread | 30 ps about the mean | own report, top 22.5 / 16.8 / 23.9 ps at SS / TT / FF, pair 8.1 / 9.6 / 11.4 ps; sign-off port skew top 27.5 / 16.9 / 23.5 ps, pair 13.5 / 14.4 / 15.0 ps (limit 44.45) | own report 25.0 / 25.5 / **32.1 ps**; sign-off port skew 31.0 / 21.6 / 31.3 ps | own report, top 25.0 / 25.5 / **32.1 ps**; sign-off port skew pair 13.3 / 14.3 / 14.9 ps, top 31.0 / 21.6 / 31.3 ps |
| clock slew | 60 ps at TT (sign-off) | pair 51.3 ps, top 52.2 ps | 52.1 ps | pair 51.3 ps (a base leaf), top 52.1 ps |
| partition utilisation | 48% | 46.98% routed | base partition | 47.02% routed |
| channels between partitions | at most 8 um | 5.98 to 6.02 um | unchanged outline | unchanged outline |
| SLVT share of cells | at most 35% | pair 30.5%, top 17.4%, design 29.4% | top 17.3%, design 29.3% | pair 30.5%, top 17.3%, design 29.3% |
| static IR drop a rail | 0.5% partition, 2.5% top, 3% sum | pair 0.33% VDD, 0.35% VSS; top 0.93% and 1.45%; sum 1.26% and 1.80% | top 0.93% VDD, 1.45% VSS; sum not read (own check, see the scripts table) | pair 0.33% VDD, 0.35% VSS; top 0.93% and 1.45% |
| DRC | no class beyond a stock block's | passes | passes | pair passes; top passes |
| LVS | clean | passes (metal traced to pins; the kit has no LVS deck) | passes | passes |
| routing layers | M1-M6 partition, M1-M7 top | held (sign-off: no net above M6 in the partition) | held | held |
| loop latency | at most 24 cycles | 20 (sign-off bench) | 21 (sign-off bench) | 21 (partition's sign-off bench) |
| ECO cells added or moved | at most 250 a level | - | 222 added, 0 moved (own count; 29 removed) | pair 54; top 0 against revision B's top |
| throughput | 1 sample per cycle per layer | 1 (sign-off bench) | 1 (sign-off bench) | 1 (sign-off bench) |
| coverage | 90% lines and branches | pair 99.7% and 99.1%; top 99.9% and 99.8% | 99.9% and 99.5% | pair 99.7% and 99.1%; top 99.9% and 99.5% |

## Verification

The self-checking bench (`tb/`) drives `ulc_top` against a bit-true model of
the specification in twelve runs (workload, ready, reset, boundary, windup,
framing, cancel, window, preset, tables, integral, and reset_weights with
restart and restart_limit). The command runs them on the RTL and on both levels' netlists,
with coverage and mutants. A run may name several tests, each after a reset
of the minimum length. `reset_weights` ends a weight packet in each cycle
from four cycles before the first reset cycle to two after it, and
`restart` stops runs after 0 to 30 samples of their second symbol and
starts the next one 1 to 31 cycles later, 961 pairs, with three table
entries in turn. It then sends 384 delay presets whose first new-delay
sample is the fourth, fifth, seventh or eighth of a stopped run's last
symbol, plays 28 double restarts (two stops with new starts) whose first
and third symbols start 21 to 27 cycles apart, just outside the
specification's limit, and 16 triple restarts whose symbols two apart
start 21 or 22 cycles apart.

`restart` ends with 240 cases that each start from a reset, in either
phase of the symbol tags (with a one-symbol run ahead of the case or
without) and with either phasor bank in use (with a preset of subarray 0
or 1 ahead of the case or without):

- 144 double restarts with a delay update. Run A's symbol 1 is one or two
  samples long, run B starts two cycles after it and runs 7 samples, run C
  starts 22 to 24 cycles after run A's symbol 1, and a preset of subarray
  0 or 1 reaches the weight banks 0 to 2 cycles after run C's prefetch
  (1 to 3 cycles in revisions B and C, whose preset latency is one cycle
  longer, so the failing cycle lies inside the sweep in every revision).
- 96 triple restarts. Run A's symbol 1 is one or two samples long, and the
  symbols two apart start 21 to 24 cycles apart, in twelve settings of run
  B's and run C's lengths and gaps.

A case with a mismatch is counted, and the run fails at its end while any
case misses. On the RTL before the third weight-bank round (commit
1056107, the RTL of build R9) 36 cases miss, on the base and on revision
B alike (design review rows C12 and C13). On the current RTL every case
passes in all five configurations.

A bench holds 12 runs at most, and each
revision's design file adds its revision run, so the revisions run cancel and
integral as one run (`+test=cancel,integral`) to make room for
reset_weights with restart. On the RTL, at low priority on a shared
machine, the partition's twelve runs took 5.3 s together (reset_weights
with restart 3.3 s, 242,606 cycles),
against the 40 s that the command allows. The top's mutants leave one
survivor below the pair sum's rounding point (29 of 30 caught, control 20
of 20) and the partition's ten (27 of 30, control 13 of 20 against 14,
with one more proved equivalent); none changes an output that the top can
produce under any input that the specification allows, and each is listed
with its reason in `signoff/pending`.

`tables` ends with weight packets whose word 2 reaches the partition pins
in each of the five cycles around the one whose write meets the next
symbol's table read, in each partition, with the entry taken two symbols
later. With the write request's hold term stuck at 0 (`write_pending &
load` in `rtl/pair/ulc_weight_table.sv`, a survivor of the top's mutants
on commit 848a088) the run fails (layer 0 I 194 Q -395 where the model
gives 429 and -220); on the RTL it passes.

`restart_limit` (also `make restart-limit` alone) plays two stops with new
starts close together. In each of its 384 cases run A stops 1 to 7 samples
into its symbol 1, run B 1 to 6 samples into its symbol 0, and run C
follows, with 0 to 6 idle cycles before each new start, so that run A's
symbol 1 and run C's symbol 0 start 4 to 27 cycles apart. The four symbols
take four table entries in turn. A case with a mismatch is counted and
followed by a reset, and the run fails while any case misses. On the RTL
with three raw weight banks a stream (commit 756c371 and earlier) 335
cases miss, all those with 20 cycles or less between run A's symbol 1
and run C's symbol 0; on the current RTL none does.

Revisions B and C are patches (`eco/`) to a copy of the frozen sources,
each bench with one revision run more, and ECOs on the routed base
database (`flow/scripts/eco_patch.tcl`, `flow/scripts/eco_revision.tcl`,
`flow/scripts/eco_repair.tcl`, `flow/scripts/eco_place.tcl`, the
Makefile's ECO section), each with its sign-off configuration
(`signoff/*_rev_*.toml`, with a `[frozen]` table against its start) and
hand-off rules. The revisions' `window` run ends with nine large delay
steps on each subarray, one at each pair of the lane being written and
the new delay's lag lane, and fails when a stream misses a pair; the
revisions' clamp leaves some pairs unmet otherwise, and a refill-lane
mutant of the delay line shows only at two of them
(`doc/revisions.rst`). The plans, results and earlier runs are in
`doc/revisions.rst` and `runs/revisions.rst`.

The project's own scripts cover what the command does not measure. The
states below are R12's (`make signoff`, resumed at commit 4d2e34c), except
where a row names another run:

| script | what it does | state |
|---|---|---|
| `scripts/scan_shift.py` (`make scan-shift`) | flushes a pattern through every chain of both final netlists | passes on the base and both revisions |
| `scripts/four_state.sh` (`make four-state`) | Icarus four-state run of the top's RTL; no control output unknown after reset | passes, 12 control bits known in each of 1,030 cycles |
| `scripts/four_state.sh --netlist` (`make four-state-netlist`) | the same on the final netlists of both levels, every flop and memory unknown at the start but the correlators' sums (random after reset, two seeds), reset of the specified 8 cycles | passes on the base and both revisions; fails on a reset of 4 cycles |
| `scripts/clock_report.tcl` (`make clock-report`) | skew, insertion delay and port-register spread at each corner | passes on the base (R12, and R14 to the last digit): partition ±8.1 / 9.6 / 11.4 ps at SS / TT / FF, top ±22.5 / 16.8 / 23.9 ps; **fails** on revision B's and revision C's tops in R12 at FF (±32.1 ps against 30; 25.0 and 25.5 ps at SS and TT), and on R14's revision B top with the leaf change alone (the same figures); revision C's partition in R14 ±8.1 / 9.4 / 11.2 ps (run by hand on its sign-off extraction) (see Known weaknesses) |
| `scripts/flat_timing.tcl` (`make flat-timing`) | flat timing of both levels in sta at SS and FF in both modes, port budgets from the top's own registers | passes: base setup +8.1 ps at SS, hold +6.7 ps at SS and +5.8 ps at FF; revisions B and C setup +5.2 ps, hold +10.3 and +10.4 ps at SS and +5.8 ps at FF; shift mode passes on all three |
| `scripts/clock_trace.tcl`, `scripts/clock_trace_diff.py` (`make clock-trace`) | a report, not a check, and no sign-off step: for the port registers whose clock a revision moved most against its start, each stage of their clock path in both layouts at one corner, with each net's fanout, pin and wire capacitance and arrival, and the coupling by neighbour of each net whose wire changed | run at FF on R14's revision C partition against its base partition, and on R14's revision B top after its patch step against the base top (`runs/port-leaves.rst`); fails on a missing database, extraction or port list |
| `scripts/check_targets.tcl` (`make check-targets`) | utilisation, channels, SLVT share, IR-drop sum of both levels | passes on the base (utilisation 46.98%, IR sum 1.26% VDD and 1.80% VSS); on the revisions every target but the IR sum passes (revision C's partition 47.02%), and the IR sum failed for want of the top's sign-off report, whose run had been stopped (see `runs/leaf-rule-r12.rst`) |
| `scripts/eco_cells.tcl` (`make eco-cells`) | cells added, removed, resized and moved by each revision against its start, every removed and moved cell by name, and any clock-tree change | passes: revision B's top 222 added and none moved of 250 (29 removed), revision C's partition 54, revision C's top 0 |
| `scripts/check_floorplan.tcl` (`make check-pair`) | floorplan and scan targets on the placed database | passes, in CI |
| `scripts/reset_sampling.tcl` (`make reset-sampling`) | counts the points that sample the asserted reset synchroniser output in the RTL of the base and both revisions, exactly one allowed | passes, in CI and `make signoff`: one point in each, the flop that drives `reset_sample_n` |

Each fails on a bad input in `tests/cases/` (`make scripts-bad-inputs
sim-bad-inputs eco-cells-bad-inputs eco-timing-bad-input
window-pairs-bad-input reset-sampling-bad-input`, and the floorplan check
in CI).

## Known weaknesses

- The partition's mutants leave five survivors (27 of 30 caught, two set
  aside, and 18 of 20 in the control draw, so both draws pass). They
  change no output that the top can produce under any input that the
  specification allows; the row `mutant_pair_survivors` of
  `signoff/pending` gives each survivor's reason.
- A scratch probe of 1,500 random legal runs, each from a reset, with
  stops, starts and presets, missed in 10 cases on the base RTL with the
  stream weights' raw entry slots (commit cf91250; 9 on the three-bank
  RTL, the same cases less one). It was not run on the RTL with the
  weight table's index queue. In each miss a delay preset of subarray 3, 5, 6 or 7 waits for a
  pilot window's loop updates and forms its first window 40 cycles after
  it arrives, where the probe's other presets take at most about 20. On
  revision B's RTL, whose loop filter orders a preset's send against its
  subarray's update (design review row E2), the same 1,500 cases all
  pass. The cause in the base is not traced, neither whether it lies in
  the frozen base's filter or in the probe's reading of a waiting preset,
  and no committed test plays these cases.
- The four-state run of the RTL is X-optimistic (a clock gate left without
  its reset made SRAM addresses unknown without any output turning X), and
  it passes with a reset of 5 cycles against the specified 8.
- The netlist four-state run seeds the correlators' sums with random
  values after reset (`tests/cases/four_state_unreset.txt`), since they
  have no reset by design and the netlist's clear passes an AO21 of one sum
  bit's Q and QN, which is 0 for either value but unknown for an unknown
  bit. A reset of 4 cycles still fails, but 5 to 7 cycles cannot be told
  from 8 by unknown values alone, and an unknown that starts in a seeded
  sum is not seen.
- The partitions' timing views carry no derate of the partition's own
  paths (OpenSTA's `write_timing_model` ignores `set_timing_derate`), and
  their setup and hold checks are scalars, blind to the slew at the pin.
  On T11 the view's setup arc on `pcfg_entry[7]` was 25.4 ps lighter than
  the flat path, and flat timing missed by 19.2 ps where the sign-off read
  +6.3 ps. The top's ECO rounds and the revisions' repairs read closure
  views, which carry each pin's measured gap (`runs/closure-base.rst`);
  a pin takes the largest gap of its four copies, so the repair does more
  than flat timing needs at the others. The hand-off views carry the same
  blind spot (`doc/integration.rst`).
- **The own clock report fails on revision B's and revision C's tops** in
  R12, and on revision B's top in R14 with the leaf change alone: port
  registers up to 32.1 ps about their mean at FF against 30
  (`sa_valid_reg[0]` at 319.0 ps, where the base top clocks it at
  308.2 ps), 25.0 and 25.5 ps at SS and TT. Revision C's top keeps
  revision B's top cell for cell. The trace on R14's revision B top
  (`runs/port-leaves.rst`) found every register below the M4 trunk
  `clknet_3_0_1_clk` 8.5 ps later at FF after the patch step, by two of
  the patch's nets routed beside that trunk. The route rule of commit
  b693181 keeps such nets off the trunks' neighbouring tracks; no layout
  of a revision top with that rule had reached its clock report at this
  commit. The row `clock_report` of `signoff/pending` holds it.
- The revision steps' route rule (commit b693181) slows their routes: on
  R14's revision B top the patch step's route took 19.5, 25.7, 16.5,
  15.7 and 9.9 minutes for its first five passes and left 27 violations
  after the fifth (3.8 minutes and 1,425 violations for the first pass
  without the rule), and whether it ends clean within the step's three routes is not
  known at this commit. On revision C's partition the same step routed
  clean in 20 minutes.
- One `make signoff` from an empty folder takes longer than the machine
  time that R13 and R14 each had: R14 needed 3 h 45 min to the base top's
  sign-off on 15 cores and had not ended at this commit, and R13's machine
  took 68 minutes for the partition's detailed route against R14's 25. A
  stopped run goes on from its stage databases only where its build folder
  survives.
- Flat timing passes on R12 with 5.8 ps of hold at FF on all three tops.
  In R9 it missed by 0.3 ps inside `u_pair1`, where the clock reaches the
  partition's entry buffers with slews of 163 and 194 ps at FF; the
  partition's ECO stage still repairs hold only where the slack is
  negative, so that margin is not held by any rule.
- The revision patch step's leaf rule takes a leaf with room within the
  tree's cluster size of 20 that clocks no SRAM and no port register, and
  moves a new flop to within 10 um of that leaf's nearest sink. It counts
  sinks and distance and does not read a leaf driver's headroom, and a
  moved flop's data wires grow by its move. With port-register leaves
  passed over, revision C's partition moves flops up to 55.7 um (R14,
  sign-off setup +13.1 ps; 39.6 um and +15.2 ps with R12's rule).
- The ECO stage's leaf moves use whole delay buffers, so leaves that are
  early at SS and late at FF (the stream input registers along the south
  strip) stay as they are. Their long wires keep the same delay at FF while
  the cells speed up. The top's clock rules judge the port registers'
  leaves against their own mean, and R9's top passed port skew at 24.7 ps
  at FF, but at 39.4 ps at SS against 44.45 (R6 failed at 44.95 ps at FF
  before the rules).
- Each ECO round's own route can undo part of its hold repair: R6's second
  round repaired hold to 5 ps on its extraction, and the routed result read
  -0.9 ps on one path. The base has two rounds; a third, run by hand on
  R6's result, mended that path.
- The top's detailed route ran out of memory once (21 GB in its
  stubborn-tile passes) while other runs shared the machine.
- The revision ECO's patch step pairs nets by random simulation, and a
  pair whose revision cone reads a register that the base cone does not is
  proved by Yosys's SAT solver first. A rare difference between cones that
  read the same registers would pass the patch step; the command's
  equivalence check is what proves each revision.
- A revision's repair runs two rounds, the second on the first one's
  routed result, so that a net that the first round's route lengthens is
  repaired again (R1's revision B missed flat timing by 2.3 ps that way,
  `runs/release-1.0.rst`). The second round's own route is not read by a
  third; the own flat timing is what shows it.
- A revision's repair keeps every base cell in place, so an upsize that
  does not fit the free sites at the cell's origin is cut back. On R2's
  databases revision B's patch step cut back one (`u_loop/u_filter/_5783_`)
  and its first repair round three (`place2396`, `wire3844`, `wire3639`),
  and revision C's patch step one (`_09499_`). In R6 revision B's rounds
  cut back ten sizes (`wire3618` and `wire3823` to BUFx8 in place of
  BUFx12f among them), and its top's setup read +0.6 ps at SS in the
  sign-off, against +9.3 ps in R2 with cells moved; revision C's partition
  read +11.8 ps.
- Revision B's `[frozen]` exception list comes from one build, R12: the
  29 cells that its patch removes, by the base top's instance names, and
  no base cell moved by the route step. A base top built from other
  inputs names the removed cells differently, and a route that meets a
  supply via stack moves base cells (a build of commit 5e83bdd, with the
  older patch step, moved two); either fails revision B's frozen check
  until the list follows the build (`make eco-cells` names every removed
  and moved cell). Whether a build of this commit on another machine gives
  the same list has not been compared.
- Revision B's first repair route can stop on one scan enable pin
  without an access point (DRT-1231, at
  `u_timebase/g_copy[2].u_copy/tb_pilot_window`, RB-T3 to RB-T5) and
  passes on the retry, which clears the signal nets with a pin near it.
  Why the pin loses its access point is not known.
- Every step of `make signoff` depends on the whole Makefile, so any
  change to it reruns every sign-off step.

## Test command

    make ci

`.ci/run` calls it. The steps run side by side, each on its own threads and
with its own log, and a step waits only for what it reads:

| step | what it runs |
|---|---|
| `top` | `signoff run signoff/ulc_top.toml --only lock,design,bench,mutants,coverage` |
| `pair` | `signoff run signoff/ulc_pair.toml --only lock,design,bench,mutants,coverage` |
| `flow`, `early-pair` | the partition's flow through global placement with the floorplan check (and that check failing on two bad settings files), then `signoff run --early` on the placed partition |
| `synth-top`, `early-top` | the top's synthesis, then `signoff run --early` on its netlist |
| `graph` | `make signoff-graph`: `make -n -k signoff-steps` on an empty folder, which fails when a step reads a file that no rule makes (R1 met three such files; its bad input names a view that nothing builds) |
| `revisions` | `make rev-b-src rev-c-src`, which builds the revision trees and stops on a patch that misses or needs fuzz, and `make revision-patch-bad-input`, which passes only when that stop comes on a revision B hunk with one stale context line |
| `reset-sampling` | `make reset-sampling reset-sampling-bad-input` on the base RTL and both revision trees, after `revisions`: exactly one flop samples the asserted reset synchroniser output, and the check fails on two pipelines that sample it apart |
| `rev-b`, `rev-c-pair`, `rev-c-top` | `signoff run --only lock,design,bench,mutants,coverage` on `ulc_top_rev_b`, `ulc_pair_rev_c` and `ulc_top_rev_c`, on the patched trees |

The revisions'
ECOs are not built in CI, since each starts from a routed database. From a
clean worktree of commit a567963 CI ran its 12 steps in about 20 minutes
at low priority beside R12's top (`.ci/run` with an empty HOME); the
partition's flow through global placement (1,182 s) set the length. All
12 passed. The partition's mutants catch 27 of 30 (two set aside) and 18
of 20 in control logic, on the base and on revision C; the three tops
leave only the pair-sum survivor.

## Building

| command | builds |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` on each of the five configurations and then `signoff run --release` on each (the command refuses the two flags together), the project's own scripts on the base and both revisions, the revisions' ECOs and cell counts, and the hand-off. The steps run three at a time as soon as what they read is built, each with its log in `build/signoff_steps` and `NAME.status` when it passed or `NAME.failed` when it did not. It holds `build/signoff.lock`, and a second `make signoff` on the same folder stops with a message. A stopped run goes on with `make signoff` again, which keeps every stage database and every passed step whose inputs have not changed (`make signoff-clean` forgets the steps, not the builds) |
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
in the Makefile), so that two levels fit side by side. The clock tree
stage leaves `optimize_mirroring` to a session of its own, where it repeats
(`runs/clock-tree-repeat.rst`); in the tree session it had flipped one to
ten cells differently from run to run.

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
input goes on. The partition runs the stage twice and the top three
times, each on the one before's routed result, so that leaf moves and
useful skew are judged again on their wires; the top's third round moves
no leaf and adds no useful skew (`ECO_CLOCK=0`), and the top spares the
leaves of its port registers from useful skew and balances them against
the port registers' mean (`flow/ulc_top/clock_rules.tcl`). A revision's repair (sizing, threshold swaps and
hold buffers, `flow/scripts/eco_repair.tcl`) runs twice in the same way,
with every base cell locked where it stands.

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
