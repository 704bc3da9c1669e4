#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/four_state}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work"

# --netlist TOP PAIR runs the final netlists of both levels instead of the RTL.
top_netlist=
pair_netlist=
if [ "${1:-}" = "--netlist" ]; then
  if [ $# -lt 3 ]; then
    echo "FAIL: --netlist needs the top's and the partition's netlist"
    exit 1
  fi
  top_netlist=$2
  pair_netlist=$3
  shift 3
  for netlist in "$top_netlist" "$pair_netlist"; do
    if [ ! -f "$netlist" ]; then
      echo "FAIL: $netlist does not exist"
      exit 1
    fi
  done
fi

# MODELS
# The kit's SRAM models OR each write into the old word and hold a specify
# block that Icarus cannot parse, so the copies write plainly and drop it.
for memory in fakeram_256x64 fakeram7_256x32; do
  sed -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' \
    "$platform/verilog/$memory.v" > "$work/$memory.v"
  if ! grep -q '<= wd_in;' "$work/$memory.v"; then
    echo "FAIL: the write of $platform/verilog/$memory.v was not corrected"
    exit 1
  fi
done

# The clock gate latches ENA | SE while CLK is low.
cat > "$work/clock_gate.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
MODEL

memories=(rtl/models/fakeregfile_128x64.v "$work/fakeram_256x64.v" "$work/fakeram7_256x32.v")

# DESIGN
# The RTL run takes a few seconds, so a minute means a hang. The netlist run
# takes about three minutes.
design=(rtl/common/*.sv rtl/pair/*.sv rtl/top/*.sv "$work/clock_gate.v")
time_limit=60
if [ -n "$top_netlist" ]; then
  # Cell models of the scan shift, from the kit's Liberty
  mkdir -p "$work/cells"
  if ! cells=$(${PYTHON_EXE:-python3} - "$work/cells" "$platform" "$top_netlist" "$pair_netlist" "${memories[@]}" <<'MODELS'
import sys

sys.path.insert(0, "scripts")
import scan_shift

work, platform, top, pair, *memories = sys.argv[1:]
models = scan_shift.cell_models(work, platform)
stubs, _ = scan_shift.physical_cells(work, [top, pair], models + memories)
print(" ".join(models + [stubs]))
MODELS
  ); then
    echo "FAIL: no cell models for $top_netlist and $pair_netlist"
    exit 1
  fi
  read -r -a design <<< "$top_netlist $pair_netlist $cells"
  time_limit=1200
fi

# BUILD
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
    "${design[@]}" "${memories[@]}" \
    tests/four_state/four_state_tb.sv > "$work/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/build.log" | tail -n 20
  echo "FAIL: Icarus could not build the design, see $work/build.log"
  exit 1
fi

# RUN
timeout $time_limit vvp -n "$work/four_state.vvp" "$@" > "$work/run.log" 2>&1
status=$?
grep -v -e '^VCD info' -e '$finish called' "$work/run.log"
if [ $status -ne 0 ]; then
  echo "FAIL: vvp ended with status $status"
  exit 1
fi
if ! grep -q '^FOUR STATE PASS' "$work/run.log"; then
  grep -q '^FOUR STATE FAIL' "$work/run.log" || echo "FAIL: the run ended without a verdict"
  exit 1
fi
