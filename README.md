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

The routed partition, run P13: stream pins at the bottom, delay-line SRAMs in
the south corners, weight SRAMs at mid-height on the sides.

**Status: both levels of the base are signed off, each in its own recorded
run; the base is not yet one commit rebuilt from clean.** Both levels are
built on the outline frozen at RTL freeze, on 7 pinned threads, through
every stage to GDS. The partition (run P13, commit a21be97) ends **SIGNOFF
PASS**: 28 checks, setup +11.1 ps at SS, hold +5.5 ps. The top (run T11,
on P13's views, commit 119a8eb) ends **SIGNOFF PASS**: 29 checks, setup
+6.3 ps at SS, hold +6.4 ps at FF, port skew 35.5 ps at FF against 44.45.
Revision C's partition (run RC-P1, on P13) ends SIGNOFF PASS too. Revision
B's top (RB-T1) and revision C's top (RC-T1, built on it) are built and
fail sign-off: their netlist differs from the revision RTL in the
integral-hold register of five of the eight subarrays, and their port
registers spread to 45.9 ps at FF (see the targets table). Still open:
flat timing of P13 in T11 misses func setup at SS by 19.2 ps on the
configuration broadcast to the east partition, which both sign-off runs
pass through the partition's timing view, and the netlist four-state run
fails on unknown layer data; both stand in `signoff/pending` with their
figures. Each level's figures come from an incremental `make` build of the
named commit; a clean `make signoff` of one commit has not been run, and
P13's ECO stage would run again under the current `flow/scripts/eco.tcl`.

![routed top ulc_top](doc/images/ulc_top_routed.png)

The routed top, run T11: the four partitions in a row, the configuration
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

Figures are from the runs named in `runs/runs.rst` and `runs/revisions.rst`,
on the frozen outline: the base partition P13 (commit a21be97) and top T11
(commit 119a8eb); revision B's top RB-T1 (commit 823e9ab) on T11 (the base partition);
revision C's partition RC-P1 on P13 (built at e79b9ec, recorded at 0054060)
and its top RC-T1 (commit 823e9ab) on RB-T1. Slack is the command's, on its own extraction,
with 5% derates; SRAM timing rests on typical-only views, so it is an
estimate.

| target | limit | base (P13, T11) | revision B (top RB-T1) | revision C (RC-P1, RC-T1) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | pair PASS, top PASS | FAIL: equivalence, RTL comparison and gate-level bench (integral-hold register of five subarrays), power and IR (their bench run fails), FF port skew 45.9 ps | pair PASS; top FAIL, as revision B (it starts from RB-T1) |
| setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty | pair +11.1 ps, top +6.3 ps | +6.6 ps | pair +12.3 ps; top +6.6 ps |
| hold at SS, TT and FF | 8 ps uncertainty | pair +5.5 ps, top +6.4 ps | +6.5 ps | pair +6.1 ps; top +5.6 ps |
| scan shift mode | 10 ns | setup met at both levels | met | met |
| port-register spread | 30 ps about the mean | pair ±23.7 / 17.2 / 13.3 ps, top ±17.1 / 19.0 / 28.0 ps at SS / TT / FF (own report, pass); sign-off port skew at the top 19.2 / 19.3 / 35.5 ps (limit 44.45) | own report ±32.2 / 32.7 / 38.0 ps (fails); sign-off port skew 45.9 ps at FF (fails, limit 44.45) | pair ±22.5 / 16.2 / 14.8 ps; top 45.9 ps at FF (fails) |
| clock slew | 320 ps any pin SS | met at both levels (the command's 60 ps at TT too: top 53.1 ps) | met | met |
| data slew | 320 ps | met at both levels | met (three SE pins buffered by the ECO) | met |
| partition utilisation | 48% | 47.29% | base partition | RC-P1 adds 38 cells to P13 (not measured by the target check) |
| channels between partitions | at most 8 um | 5.976 to 6.024 um | unchanged outline | unchanged outline |
| SLVT share of cells | at most 35% | pair 33.8%, top 18.4%, design 32.5% | top 18.3%, design 32.5% | not measured |
| static IR drop a rail | 0.5% partition, 2.5% top, 3% sum | pair 0.385%, top 1.09% VDD and 1.45% VSS; sum 1.46% and 1.84% | not read (the activity run fails) | pair passes; top not read |
| DRC | no class beyond a stock block's | passes at both levels | passes | pair passes; top passes |
| LVS | clean | passes at both levels (metal traced to pins; the kit has no LVS deck) | passes | pair passes; top passes |
| routing layers | M1-M6 partition, M1-M7 top | held by the flow and the floorplan check | held | held |
| loop latency | at most 24 cycles | 20 (sign-off bench) | 21 (sign-off bench on RTL; the gate-level bench fails) | pair 21 (sign-off bench); top 21 (RTL bench) |
| ECO cells added or moved | at most 250 a level | - | 190 (pass) | pair 38, top 2 against RB-T1 (pass) |
| throughput | 1 sample per cycle per layer | 1.0000 over 4,096 cycles | 1 (sign-off bench) | 1 (sign-off bench) |
| coverage | 90% lines and branches | top 98.6% and 97.4%, pair 99.7% and 99.2% | passes (sign-off, RTL) | passes (sign-off, RTL) |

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
run, `revision_b` or `revision_c`), and ECOs on the routed base database
(`flow/scripts/eco_patch.tcl`, `flow/scripts/eco_revision.tcl`,
`flow/scripts/eco_repair.tcl`, `scripts/eco_cells.tcl`, the Makefile's ECO
section), each with its sign-off configuration (`signoff/*_rev_*.toml`,
with a `[frozen]` table against the base) and hand-off rules (`make
handoff`). Revision C's partition is built on P13 and signed off (RC-P1,
`runs/revisions.rst`); the state of revision B's top and revision C's top
is in the targets table above.

The project's own scripts cover what the command does not measure:

| script | what it does | state |
|---|---|---|
| `scripts/scan_shift.py` (`make scan-shift`) | flushes a pattern through every chain of both final netlists | passes on P13 and T11, on RC-P1 and on RB-T1 |
| `scripts/four_state.sh` (`make four-state`) | Icarus four-state run of the top's RTL; no control output unknown after reset | passes, 12 control bits known in each of 1,030 cycles |
| `scripts/four_state.sh --netlist` (`make four-state-netlist`) | the same on the final netlists of both levels, every flop and memory unknown at the start, reset of the specified 8 cycles | fails on T11 and P13: layer1 data unknown with `layer1_valid` high in cycle 323 (see below); RB-T1 likewise (cycle 324) |
| `scripts/clock_report.tcl` (`make clock-report`) | skew, insertion delay and port-register spread at each corner | passes on P13 (±23.7 ps SS, ±17.2 TT, ±13.3 FF), on T11 (±17.1, ±19.0, ±28.0) and on RC-P1 (±22.5, ±16.2, ±14.8); fails on RB-T1 (±32.2, ±32.7, ±38.0) |
| `scripts/flat_timing.tcl` (`make flat-timing`) | flat timing of both levels in sta at SS and FF in both modes, port budgets from the top's own registers | fails on P13 in T11: func setup at SS -19.2 ps on the configuration broadcast to `u_pair3`; func hold passes (+2.3 ps SS, +2.0 FF), shift passes; RB-T1 with P13: func setup at SS -15.8 ps on the same broadcast |
| `scripts/check_targets.tcl` (`make check-targets`) | utilisation, channels, SLVT share, IR-drop sum of both levels | passes on P13 and T11 (IR sum 1.46% VDD, 1.84% VSS); fails on RB-T1, whose sign-off run has no IR figure |
| `scripts/eco_cells.tcl` (`make eco-cells`) | cells added, removed, resized and moved by each revision against its start, and any clock-tree change | passes on RC-P1 (38 of 250), RB-T1 (190) and RC-T1 (2 against RB-T1) |
| `scripts/check_floorplan.tcl` (`make check-pair`) | floorplan and scan targets on the placed database | passes, in CI |

Each fails on a bad input in `tests/cases/` (`make scripts-bad-inputs
sim-bad-inputs eco-cells-bad-inputs eco-timing-bad-input`, and the
floorplan check in CI).

Known weaknesses and misses:

- The four-state run of the RTL is X-optimistic (a clock gate left without
  its reset made SRAM addresses unknown without any output turning X), and
  it passes with a reset of 5 cycles against the specified 8.
- The netlist four-state run fails at 8 cycles. On T9 and P12 `scan_out`
  stayed unknown (the chain ends have no reset), which the `scan_out` gate
  now closes; layer data are unknown through the first traffic, traced on
  T9 and P12 to the correlator sums, which have no reset and whose
  first-chip clear the gate-level simulation does not resolve through the
  sum adder. On T11 the run fails on layer1 data in cycle 323, which was not
  traced further. A reset of 4 cycles fails differently (a layer valid
  unknown on release), but 5 to 7 cycles cannot be told from 8 by unknown
  values alone.
- Flat timing reads the configuration broadcast to the east partition
  25 ps worse than the top's sign-off does through the partition's timing
  view (-19.2 ps against +6.3 ps on the same path). Read path by path
  (T11 at SS), the view's setup arc on `pcfg_entry[7]` is 25.4 ps lighter
  than the flat path inside `u_pair3` (data 212.7 ps through six hold
  buffers, clock insertion 223.1 ps): 21.8 ps are the 5% derates on those
  internal paths, which OpenSTA's `write_timing_model` leaves out of every
  arc by design, and 3.6 ps slews and loads. The launch clock passes the
  configuration decoder's clock gate and three delay buffers and splits
  from the capture clock at the `clk` port, so no pessimism is removed.
  Both sign-off runs pass; the flat figure is the one listed as a miss. The
  remedy, not built: give the views an allowance for the internal derates
  (per pin, from the derated and nominal slacks of the view's session) so
  that the top's repair sees these paths as flat timing does.
- The scan shift's bad inputs are derived from the real chain list at run
  time (one flop moved from chain 1 to chain 0, one parity flipped), so they
  fail whatever the chain lengths.
- The ECO stage's leaf moves use whole delay buffers. Leaves whose wires
  make them early at SS and late at FF (the stream input registers along the
  south strip) cannot be brought nearer by a whole buffer and stay as they
  are; the port registers still lie within 28 ps of their mean at FF.
- The top's detailed route ran out of memory once (21 GB in its stubborn-tile
  passes) while other runs shared the machine; it runs alone now.
- Revision B's ECO netlist differs from its RTL in `integral_held` of
  subarrays 1, 3, 4, 6 and 7 (120 registers), found by the command's
  equivalence and RTL checks and by every gate-level bench run; whether the
  patch netlist or its application to the database is at fault is not
  traced. Revision C's top inherits it. The first build of revision B
  could not show it, because its netlist could not be read (tie nets named
  like their cells).
- Revision B's ECO moved the top's port-register latencies (own report
  ±32.2 ps at SS against T11's ±17.1) although the clock tree's cells are
  unchanged; the patch step reroutes the leaf nets that new flops join, and
  the router may rip up kept clock wires around the signal nets that it
  routes again. Not traced.
- The own scripts were run on RB-T1 but not on RC-T1, which differs from
  it by two hold buffers and the partition's views and carries its fault.
  The hand-off files were built for the base (`make handoff-base`, both
  levels) and not for the revisions.
- The revision ECO scripts changed after revision C's partition was built
  (clock wires kept, trunk rule off, repair step's names, slew and hold
  margin), so make would rebuild RC-P1 from its patch step; its figures are
  those of the build at commit e79b9ec.

## Test command

    make ci

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants,coverage`
on the top and `--only lock,design,bench,coverage` on the partition, the
partition's flow through global placement with the floorplan check (and that
check failing on two bad settings files), `signoff run --early` on the placed
partition and on the synthesised top. The steps run side by side, each on its
own threads; only the early runs wait for the database they read. From a
clean worktree of commit dd10c0a it passed 6 of 6 steps in about 8 minutes
on the 15 cores with nothing else running; the partition's flow through
global placement (420 s) sets the length.

## Building

| command | builds |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, the project's own scripts, then both revisions (their ECOs, `signoff run` on each revision's configuration, the cell count, the own scripts on each revision) and the hand-off |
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
in the Makefile), so that two levels fit side by side and a rebuild repeats
the recorded figures; runs P11 and T8 used 10 to 12, P12, T9, P13 and T10 used 7.

The stages of each level are synthesis, floorplan, scan, power grid, global
and detailed placement, clock tree, global route (with repair and useful
skew), detailed route, the ECO stage (`10_eco`) and the final reports and
hand-off files. The ECO stage extracts the routed database and, in the main
sign-off mode, moves the top's clock leaves that lie more than 20 ps from
the register mean at SS or at FF by measured delay buffers (the number that
brings the worse corner nearest the mean), meets setup misses by useful
skew on the capturing leaf and by sizing and threshold swaps, and adds hold
buffers, with every other cell locked. It then routes the changed nets
again, with the clock trunks' double-spacing rule taken off. Each detailed
route runs in an OpenROAD session of its own, at most three: a route that
leaves a violation is retried after the nets around it are cleared and,
where the violation lies against a supply via stack, after the cells whose
pin lies under the stack are moved out from under it; a pin that loses its
access point gets the same clearing. When no route ends clean, the routed
input goes on. Both levels run the stage twice, the second time on the
first one's routed result, so that leaf moves and useful skew are judged
again on their wires.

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
