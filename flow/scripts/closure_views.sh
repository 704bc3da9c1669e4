#!/usr/bin/env bash
set -euo pipefail
output=$1 top_netlist=$2 top_spef=$3 partition=$4

rm -rf "$output"
mkdir -p "$output"
pids=()
for corner in SS FF; do
  role=$([ "$corner" = SS ] && echo slow || echo fast)
  for kind in view flat; do
    KIND=$kind CORNER=$corner NUM_CORES=2 TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef \
      PAIR_NETLIST=$partition/final.v PAIR_SPEF=$partition/final.spef PAIR_VIEW=$partition/ulc_pair_$role.lib \
      OUTPUT=$output/${kind}_$corner.txt sta -no_init -exit flow/scripts/boundary_slacks.tcl \
      > "$output/${kind}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

for corner in SS FF; do
  role=$([ "$corner" = SS ] && echo slow || echo fast)
  "${PYTHON_EXE:-python3}" flow/scripts/gap_views.py "$output/view_$corner.txt" "$output/flat_$corner.txt" \
    "$partition/ulc_pair_$role.lib" constraints/ulc_top.sdc \
    "$output/ulc_pair_${role}_late.lib" "$output/ulc_pair_${role}_early.lib" "$output/gaps_$corner.txt"
done
