#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${WORK:-build/four_state}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work"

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

# BUILD
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
    rtl/common/*.sv rtl/pair/*.sv rtl/top/*.sv rtl/models/fakeregfile_128x64.v \
    "$work/fakeram_256x64.v" "$work/fakeram7_256x32.v" "$work/clock_gate.v" \
    tests/four_state/four_state_tb.sv > "$work/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/build.log" | tail -n 20
  echo "FAIL: Icarus could not build the design, see $work/build.log"
  exit 1
fi

# RUN
# The run takes a few seconds, so a minute means a hang.
timeout 60 vvp -n "$work/four_state.vvp" "$@" > "$work/run.log" 2>&1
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
