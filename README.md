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

**Status: the partition is signed off, the top is not.** Both levels are
built on the outline frozen at RTL freeze, on 7 pinned threads, through
every stage to GDS, and each has had a full `signoff run --record`. The
partition (run P13, commit a21be97) ends **SIGNOFF PASS**: 28 checks pass,
setup +11.1 ps at SS, hold +5.5 ps, after the ECO stage's route on the
routed database was mended (`runs/closure-base.rst`). The top (run T10, on
P13's views, commit 7ea099a) ends FAIL. Its
setup misses by 21.4 ps at SS, because the ECO stage's clock-leaf moves were
judged without their new wires. Its port skew passes at SS (24.2 ps in the
own report, against 43.5 in T9) but fails at FF (54.4 ps against 44.45),
since the moves were judged at SS alone. A `scan_out` gate that the flow
added behind each port buffer left every `scan_out` with two drivers, which
fails structure, electrical and both equivalence checks, and two M3 spacing
violations of its detailed route went through to the routing check. The
gate has since been moved ahead of the port buffer and the ECO stage again
refuses any router violation; neither change has run through a layout yet. Every miss stands in
`signoff/pending` with its figure and cause.

![routed top ulc_top](doc/images/ulc_top_routed.png)

The routed top, run T10: the four partitions in a row, the configuration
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

Figures are from the runs named in `runs/runs.rst`: the partition P13
(commit a21be97) and the top T10 (commit 7ea099a), on the frozen outline.
Slack is the command's, on its own extraction, with 5% derates; SRAM timing
rests on typical-only views, so it is an estimate. Revisions B and C are
not built on this base, so the table has no column for them.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty | pair +11.1 ps (passes); top -21.4 ps (open) | P13, T10, `signoff run` |
| hold at SS, TT and FF | 8 ps uncertainty | pair +5.5 ps (passes); top +2.8 ps (passes) | P13, T10, `signoff run` |
| scan shift mode | 10 ns | setup met at both levels | P13, T10, `signoff run` |
| port-register spread | 30 ps about the mean | pair: own report ±23.7 ps SS, ±17.2 TT, ±13.3 FF (pass); top: port skew 54.4 ps at FF (fails, limit 44.45), own report ±24.2 SS (pass), ±37.8 TT and ±45.2 FF (fail) | P13, T10, `signoff run`, `scripts/clock_report.tcl` |
| clock slew | 320 ps any pin SS | met at both levels | P13, T10 |
| data slew | 320 ps | met in the partition; the top's electrical check fails on the scan_out port buffers | P13, T10 |
| partition utilisation | 48% | 47.29% (P12; P13 adds 8 cells) | P12, `scripts/check_targets.tcl` |
| channels between partitions | at most 8 um | 5.976 to 6.024 um | T10, `scripts/check_targets.tcl` |
| SLVT share of cells | at most 35% | top 17.6%, whole design 32.5% | P13, T10, `scripts/check_targets.tcl` |
| static IR drop a rail | 0.5% partition, 2.5% top, 3% sum | pair 0.385%, top 1.45% (pass) | P13, T10, `signoff run` |
| DRC | no class beyond a stock block's | passes in the partition; the top's routing check fails on 2 M3 spacing violations | P13, T10 |
| LVS | clean | passes at both levels (metal traced to pins; the kit has no LVS deck) | P13, T10 |
| routing layers | M1-M6 partition, M1-M7 top | held by the flow and the floorplan check | CI |
| loop latency | at most 24 cycles | 20 (21 in revisions B and C, RTL bench) | bench `workload`, `windup` |
| throughput | 1 sample per cycle per layer | 1.0000 over 4,096 cycles | bench `workload` |
| coverage | 90% lines and branches | top 98.6% and 97.4%, pair 99.7% and 99.2% | CI |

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

Revisions B and C exist as patches, with each revision's bench passing on
its RTL (`make rev-b-src rev-c-src`; the eleven base runs and one revision
run, `revision_b` or `revision_c`). The ECO scripts that apply them to a
routed database (`flow/scripts/eco_patch.tcl`, `flow/scripts/eco_revision.tcl`,
`scripts/eco_cells.tcl`, the Makefile's ECO section), their sign-off
configurations (`signoff/*_rev_*.toml`) and the hand-off rules (`make
handoff`) are in development: they have run on copies of the earlier base
(P12, T9) only, and no revision is built or signed off on P13 and T10.

The project's own scripts cover what the command does not measure:

| script | what it does | state |
|---|---|---|
| `scripts/scan_shift.py` (`make scan-shift`) | flushes a pattern through every chain of both final netlists | passes on P13 and T10 |
| `scripts/four_state.sh` (`make four-state`) | Icarus four-state run of the top's RTL; no control output unknown after reset | passes, 12 control bits known in each of 1,030 cycles |
| `scripts/four_state.sh --netlist` (`make four-state-netlist`) | the same on the final netlists of both levels, every flop and memory unknown at the start, reset of the specified 8 cycles | fails: Icarus cannot build T10's netlist (two drivers on `scan_out`); failed on T9 and P12 (see below) |
| `scripts/clock_report.tcl` (`make clock-report`) | skew, insertion delay and port-register spread at each corner | passes on P13 (±23.7 ps SS, ±17.2 TT, ±13.3 FF); on T10 passes at SS (±24.2) and fails at TT (±37.8) and FF (±45.2) |
| `scripts/flat_timing.tcl` (`make flat-timing`) | flat timing of both levels in sta at SS and FF in both modes, port budgets from the top's own registers | fails on T10 before timing (the double-driven `scan_out` nets have no parasitics); on P12 in T9 hold passes in both modes (func +5.1 ps SS, +1.0 FF) and func setup fails only on each level's own miss |
| `scripts/check_targets.tcl` (`make check-targets`) | utilisation, channels, SLVT share, IR-drop sum of both levels | passes on P12 and T9; on P13 and T10 its IR sum was not read (it ran before the top's report was written) |
| `scripts/check_floorplan.tcl` (`make check-pair`) | floorplan and scan targets on the placed database | passes, in CI |

Each fails on a bad input in `tests/cases/` (`make scripts-bad-inputs
sim-bad-inputs`, and the floorplan check in CI).

Known weaknesses and misses:

- The four-state run of the RTL is X-optimistic (a clock gate left without
  its reset made SRAM addresses unknown without any output turning X), and
  it passes with a reset of 5 cycles against the specified 8.
- The netlist four-state run fails at 8 cycles: each chain's last flop drives
  `scan_out` in func mode and has no reset, so `scan_out` stays unknown for
  up to 290 cycles, and layer data are unknown through the first traffic,
  from the correlator sums, which have no reset and whose first-chip clear
  the gate-level simulation does not resolve through the sum adder. A reset
  of 4 cycles fails differently (a layer valid unknown on release), but 5 to
  7 cycles cannot be told from 8 by unknown values alone.
- The scan shift's bad inputs are derived from the real chain list at run
  time (one flop moved from chain 1 to chain 0, one parity flipped), so they
  fail whatever the chain lengths.
- On T10 the netlist four-state run's bad input (a 4-cycle reset) no longer
  fails for its stated reason, because Icarus cannot build the netlist at
  all; `make sim-bad-inputs` therefore fails until the top is rebuilt with
  the corrected `scan_out` gate.
- The ECO stage judges its clock-leaf moves and useful-skew buffers without
  their new wires and at SS alone. On T10 that left setup 21 ps short and the
  FF port skew over its limit. A second ECO round on the top stopped on an
  error in its leaf-move step and is not in the flow.

## Test command

    make ci

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants,coverage`
on the top and `--only lock,design,bench,coverage` on the partition, the
partition's flow through global placement with the floorplan check (and that
check failing on two bad settings files), `signoff run --early` on the placed
partition and on the synthesised top. The steps run side by side, each on its
own threads; only the early runs wait for the database they read. From a
clean worktree of commit 2109f1d it passed 6 of 6 steps in 9 minutes on
the 15 cores, 4 of which were busy with another job (aff4c93: 7.5 minutes
on an idle machine). The partition's synthesis and global placement set the
length.

## Building

| command | builds |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own scripts |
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
the register mean by measured delay buffers, meets setup misses by useful
skew on the capturing leaf and by sizing and threshold swaps, and adds hold
buffers, with every other cell locked. It then routes the changed nets
again, with the clock trunks' double-spacing rule taken off. A pin that
loses its access point, or a violation that the router leaves, gets the
nets around it rerouted, at most three times; a route that still leaves a
violation keeps the routed input. The partition runs the stage twice, the
second time on the first one's routed result.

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
