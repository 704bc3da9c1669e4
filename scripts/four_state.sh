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

  # UNRESET REGISTERS
  # Registers that the RTL leaves without a reset by design and clears before
  # any read are given random 0 and 1 after reset, one seed a run, since the
  # netlist's clear is unknown where the RTL's is not: the correlators' sums
  # are cleared on the first chip of a pilot window (first_chip ? '0 : sum),
  # and in the netlist that clear passes an AO21 whose inputs are one flop's
  # Q and QN, which is 0 for either value and unknown for an unknown flop
  # (T11: every stream kept 3 to 23 of its 156 sum bits unknown after the
  # clear, and the unknown reached the layer outputs in cycle 323). Every
  # other register stays unknown until reset or data define it. The list
  # names the registers and the reason for each.
  unreset=${UNRESET:-tests/cases/four_state_unreset.txt}
  if ! ${PYTHON_EXE:-python3} - "$unreset" "$top_netlist" "$pair_netlist" "$work/cells" "$work/seed.v" <<'SEED'
import fnmatch
import re
import sys

listing, top, pair, cells, output = sys.argv[1:]
patterns = []
for line in open(listing):
    line = line.strip()
    if line and not line.startswith("#"):
        patterns.append(line.split()[0])
if not patterns:
    sys.exit(f"FAIL: {listing} names no register")

# Instances of a netlist, by name and master
def instances(path):
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\(", open(path).read(), re.M):
        found.append((match.group(2).strip(), match.group(1)))
    return found

# Masters whose model keeps its state in IQN and _00_, as the Liberty
# models of the kit's flops do
state_masters = set()
text = open(f"{cells}/cells.v").read()
for module in re.finditer(r"^module (\w+)\((.*?)^endmodule", text, re.M | re.S):
    body = module.group(2)
    if re.search(r"\breg IQN;", body) and re.search(r"\breg _00_;", body):
        state_masters.add(module.group(1))

partitions = [name for name, master in instances(top) if master == "ulc_pair"]
if not partitions:
    sys.exit(f"FAIL: {top} holds no ulc_pair instance")
lines = []
for pattern in patterns:
    count = 0
    for name, master in instances(pair):
        plain = name.lstrip("\\")
        if not fnmatch.fnmatchcase(plain, pattern):
            continue
        if master not in state_masters:
            sys.exit(f"FAIL: {plain} is a {master}, whose model holds no IQN and _00_")
        for partition in partitions:
            path = f"four_state_tb.dut.{partition}.\\{plain} "
            lines.append(f"    {path}.IQN = $random(seed);")
            lines.append(f"    {path}._00_ = {path}.IQN;")
        count += 1
    if not count:
        sys.exit(f"FAIL: no register of {pair} matches {pattern}")
    print(f"unreset registers {pattern}: {count} a partition, {count * len(partitions)} in all")
with open(output, "w") as out:
    out.write("`timescale 1ns/1ps\n")
    out.write("// Generated by scripts/four_state.sh from the netlists and the list of unreset registers.\n")
    out.write("module four_state_seed;\n  integer seed;\n  initial begin\n")
    out.write("    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;\n")
    out.write("    // cycle 50: after any reset that the bench applies, before the first pilot window\n")
    out.write("    #(50 * 0.889 + 0.4445);\n")
    out.write("\n".join(lines) + "\n  end\nendmodule\n")
SEED
  then
    echo "FAIL: the unreset registers of $unreset could not be seeded"
    exit 1
  fi
  design+=("$work/seed.v")
fi

# BUILD
top_modules=(-s four_state_tb)
if [ -n "$top_netlist" ]; then
  top_modules+=(-s four_state_seed)
fi
if ! iverilog -g2012 -o "$work/four_state.vvp" "${top_modules[@]}" \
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
