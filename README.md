# Vitosha-ULC

Vitosha-ULC is the uplink hybrid subarray combiner of an FR2 massive-MIMO radio
unit, in ASAP7 at 1.125 GHz. It takes the eight 8-bit I/Q subarray streams,
aligns each with a Farrow fractional delay and the matching carrier phase,
weights them into two uplink layers and sums the layers, one complex sample per
subarray per cycle. Early, prompt and late correlators against a pilot and one
shared loop filter track each subarray's delay. The design is `ulc_top` with
four copies of the hardened partition `ulc_pair` (two subarrays each) and 18
SRAMs.

![placed partition ulc_pair](doc/images/ulc_pair_placed.png)

The placed partition, run P7: stream pins at the bottom, delay-line SRAMs in
the south corners, weight SRAMs at mid-height on the sides. The placed top is
in `doc/images/ulc_top_placed.png`.

**Status: not signed off.** The layout ends at placement. Clock trees,
routing, GDS and the full `signoff run` come next; every open item stands in
`signoff/pending`.

## Targets

Figures are from commit c5d8e03 (runs in `runs/runs.rst`). Slack is at the
slow corner after placement with ideal clocks and estimated parasitics, so it
is an estimate; SRAM timing rests on typical-only views.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% derates | pair WNS +1.0 ps, top +1.7 ps (placed) | P7, T4 |
| hold at SS and FF | 8 ps uncertainty | not measured: no clock tree yet | open |
| scan shift mode | 10 ns | constrained (early check passes); not timed on a layout | open |
| port budgets | 356 ps `sa_*`, 445 ps `cfg_*`, 400 ps layer | written with `at_mean_arrival`; `signoff --early` sdc check passes | CI |
| partition utilisation | 48% | 44.24% placed (room for the tree, routing and the late changes) | P7 |
| channels between partitions | at most 8 um | 6.0 um | T4 |
| SLVT share of cells | at most 35% | pair 30.2%, top 26.4% | P7, T4 |
| static IR drop a rail | 3% (0.5% partition, 2.5% top) | not measured | open |
| routing layers | M1-M6 partition, M1-M7 top | set in the flow and held by the floorplan check; not routed | CI |
| loop latency | at most 24 cycles | 20 | bench `workload`, `windup` |
| throughput | 1 sample per cycle per layer | 1.0000 over 4,096 cycles | bench `workload` |
| partition size | 27,000 cells planned (locked ceiling 54,000) | 53,673 after synthesis at Farrow order 2 | synthesis record |

## Verification

The self-checking bench (`tb/`) drives `ulc_top` against a bit-true model of
the specification in eleven runs (workload, ready, reset, boundary, windup,
framing, cancel, window, preset, tables, integral). All pass, and
`signoff run --only lock,design,bench,mutants` passes at the top. Its one surviving mutant, a stuck bit below the pair
sum's rounding point, changes no output (the reason is in `signoff/pending`). Coverage joins CI at
RTL freeze.

## Test command

    make ci

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants` on
the top and `--only lock,design,bench` on the partition, the partition's flow
through global placement with the floorplan check (and that check failing on
two bad settings files), `signoff run --early` on the placed partition and on
the synthesised top. It takes about half an hour on 8 cores.

## Building

| command | builds |
|---|---|
| `make synth-pair`, `make synth-top` | ORFS synthesis into `build/ulc_pair`, `build/ulc_top` |
| `make place-pair`, `make place-top` | floorplan, scan, power grid, placement (the top needs the partition's views) |
| `make synth-pair FARROW_ORDER=3` | a trial at another order, in `build/ulc_pair_o3` |
| `make check-pair`, `make check-top` | the floorplan and scan check on the placed database |

A stage is redone only when the content of its inputs changes. `build/` may be
a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the asap7
platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator and
Icarus Verilog.

## Documents

- `doc/plan.rst`: the specification, with data flow, formats, floorplan,
  clocking, resets and the loop latency budget
- `doc/interface.rst`: ports, packets, registers and the outcome where
  requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and records
