#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
BENCH = "tests/scan_shift/scan_shift_tb.sv"
SEEDS = (1, 2)
TIME_LIMIT = 1200  # seconds a run, against about 70 for the partition in Icarus

# Liberty groups of the flow's setup, all three threshold voltages
VOLTAGES = ("LVT", "RVT", "SLVT")
RELEASES = (
    ("AO", "211120.lib.gz"),
    ("INVBUF", "220122.lib.gz"),
    ("OA", "211120.lib.gz"),
    ("SEQ", "220123.lib"),
    ("SIMPLE", "211120.lib.gz"),
)

# Yosys cannot model an integrated clock gate from its Liberty statetable.
# GCLK follows CLK while the latched ENA | SE is high, and the latch is open
# while CLK is low.
CLOCK_GATE = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always_latch begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
"""

CHAIN_LINE = re.compile(r"^chain (\d+) flops (\d+) inverting ([01]) .* partitions (\d+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
MODULE = re.compile(r"^module\s+([A-Za-z_][A-Za-z0-9_]*)", re.MULTILINE)
CLOCK_GATE_CELL = re.compile(r"^\s*cell\s*\(\s*(ICG\w+)\s*\)", re.MULTILINE)
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s", re.MULTILINE)
PARTITION = re.compile(r"^\s*ulc_pair\s", re.MULTILINE)


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = CHAIN_LINE.match(line.strip())
            if not match:
                sys.exit(f"{path}: not a chain line: {line.strip()}")
            chain, flops, inverting, partitions = (int(field) for field in match.groups())
            if chain in chains:
                sys.exit(f"{path}: chain {chain} is listed twice")
            chains[chain] = (flops, inverting, partitions)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")
    return chains


# A wrong chain list for the bad-input case, derived from the real one so that
# it stays wrong whatever the lengths are. The length mode moves one flop from
# chain 1 to chain 0, which keeps the flop count right, so only the shift can
# find it. The parity mode flips the inversion of chain 0.
def corrupt_chains(source, mode, path):
    with open(source) as report:
        lines = [line.rstrip("\n") for line in report]
    edits = {}
    for number, line in enumerate(lines):
        match = CHAIN_LINE.match(line.strip())
        if match and int(match.group(1)) in (0, 1):
            edits[int(match.group(1))] = (number, int(match.group(2)), int(match.group(3)))
    if sorted(edits) != [0, 1] or edits[1][1] < 1:
        sys.exit(f"{source}: chains 0 and 1 are needed to derive a wrong list")
    if mode == "length":
        changes = {0: (edits[0][1] + 1, edits[0][2]), 1: (edits[1][1] - 1, edits[1][2])}
    else:
        changes = {0: (edits[0][1], 1 - edits[0][2])}
    for chain, (flops, inverting) in changes.items():
        number = edits[chain][0]
        lines[number] = re.sub(r" flops \d+ inverting [01] ", f" flops {flops} inverting {inverting} ",
                               lines[number], count=1)
        print(f"wrong chain list: chain {chain} listed with {flops} flops, inverting {inverting}")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return path


# At the top, chain k runs through the top's own segment and then through
# chain k of each partition in turn.
def chain_targets(level_chains, partition_chains):
    targets = []
    for chain in range(CHAINS):
        flops, inverting, partitions = level_chains[chain]
        if partitions and partition_chains is None:
            sys.exit(f"chain {chain} passes {partitions} partitions: give --partition-chains")
        if partitions:
            partition_flops, partition_inverting, _ = partition_chains[chain]
            flops += partitions * partition_flops
            inverting ^= (partitions * partition_inverting) % 2
        targets.append((flops, inverting))
    return targets


# Every scan flop of the netlists must sit on a chain, which the shift alone
# cannot show: a flop left out of the stitching keeps its scan input open and
# no chain gets longer.
def count_scan_flops(level_netlist, partition_netlist):
    counts = []
    for path in (level_netlist, partition_netlist):
        if path is None:
            counts.append((0, 0))
            continue
        with open(path) as netlist:
            text = netlist.read()
        counts.append((len(SCAN_FLOP.findall(text)), len(PARTITION.findall(text))))
    (level_flops, partitions), (partition_flops, _) = counts
    return level_flops + partitions * partition_flops


def cell_models(work, platform):
    libraries = []
    for voltage in VOLTAGES:
        for group, release in RELEASES:
            libraries.append(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{voltage}_SS_nldm_{release}")
    cells = os.path.join(work, "cells.v")
    script = "read_liberty -ignore_miss_func " + " ".join(libraries) + f"; write_verilog -noattr {cells}"
    subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-p", script],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    with open(os.path.join(work, "clock_gate.v"), "w") as model:
        for library in libraries:
            opener = gzip.open if library.endswith(".gz") else open
            with opener(library, "rt") as liberty:
                for name in CLOCK_GATE_CELL.findall(liberty.read()):
                    model.write(CLOCK_GATE.format(name=name))
    return [cells, os.path.join(work, "clock_gate.v")]


# Taps and other physical cells have no Liberty function. An instance of such
# a cell with no connection gets an empty module. Any other unknown cell
# stops the run.
def physical_cells(work, netlists, models):
    known = set()
    for path in models:
        with open(path) as model:
            known.update(MODULE.findall(model.read()))
    defined = set()
    unconnected = {}
    for path in netlists:
        with open(path) as netlist:
            text = netlist.read()
        defined.update(MODULE.findall(text))
        for line in text.splitlines():
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            empty = match.group(3).strip().startswith(");")
            unconnected[match.group(1)] = unconnected.get(match.group(1), True) and empty
    missing = sorted(cell for cell in unconnected if cell not in known and cell not in defined)
    connected = [cell for cell in missing if not unconnected[cell]]
    if connected:
        sys.exit(f"FAIL: no model for {', '.join(connected)}")
    path = os.path.join(work, "physical.v")
    with open(path, "w") as stub:
        for cell in missing:
            stub.write(f"module {cell};\nendmodule\n")
    return path, missing


# In shift mode the SRAM pins follow the unknown functional state. The kit's
# model would then clear its whole array and print a line in every cycle,
# which slows the Icarus run and reaches no chain, so the copy keeps its
# contents. Its specify block is dropped because Icarus cannot parse it.
def memory_model(work, platform, memory):
    with open(f"{platform}/verilog/{memory}.v") as kit:
        text = kit.read()
    text, count = re.subn(r"corrupt_mem_on_X_p = 1;", "corrupt_mem_on_X_p = 0;", text)
    text, blocks = re.subn(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.DOTALL)
    if count != 1 or blocks != 1:
        sys.exit(f"{platform}/verilog/{memory}.v is not the expected model")
    path = os.path.join(work, f"{memory}.v")
    with open(path, "w") as model:
        model.write(text)
    return path


def build(command, log_path):
    with open(log_path, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"FAIL: {command[0]} could not build the bench, see {log_path}")
            return False
    return True


def simulate(title, command):
    started = time.time()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        print(f"{title}: FAIL: no verdict after {TIME_LIMIT} s")
        return False
    print(f"{title}, {time.time() - started:.0f} s")
    lines = [line for line in run.stdout.splitlines() if line.startswith(("chain ", "SCAN SHIFT"))]
    for line in lines:
        print(f"  {line}")
    if run.returncode:
        print(f"  simulation ended with code {run.returncode}")
        print(run.stderr.strip())
    return run.returncode == 0 and "SCAN SHIFT PASS" in lines


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=("ulc_pair", "ulc_top"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--partition-netlist", help="ulc_pair netlist, for the top")
    parser.add_argument("--partition-chains", help="ulc_pair scan_chains.txt, for the top")
    parser.add_argument("--work", help="build folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--corrupt", choices=("length", "parity"),
                        help="shift against a wrong copy of --chains, which must fail")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    work = arguments.work or os.path.join("build/scan_shift", arguments.level)
    os.makedirs(work, exist_ok=True)

    netlists = [arguments.netlist]
    if arguments.level == "ulc_top":
        if not arguments.partition_netlist or not arguments.partition_chains:
            sys.exit("the top needs --partition-netlist and --partition-chains")
        netlists.append(arguments.partition_netlist)
    for path in netlists + [arguments.chains, arguments.partition_chains]:
        if path and not os.path.isfile(path):
            sys.exit(f"FAIL: {path} does not exist")

    # CHAINS
    chains = arguments.chains
    if arguments.corrupt:
        chains = corrupt_chains(chains, arguments.corrupt, os.path.join(work, f"scan_chains_{arguments.corrupt}.txt"))
    level_chains = read_chains(chains)
    partition_chains = read_chains(arguments.partition_chains) if arguments.partition_chains else None
    targets = chain_targets(level_chains, partition_chains)
    on_chains = sum(flops for flops, _ in targets)
    in_netlists = count_scan_flops(arguments.netlist, arguments.partition_netlist)
    print(f"{arguments.level}: {in_netlists} scan flops in the netlists, {on_chains} on the chains")
    counted = on_chains == in_netlists
    if not counted:
        print(f"{arguments.level}: FAIL: the chain list does not hold every scan flop of the netlists")

    # MODELS
    models = cell_models(work, platform)
    models.append("rtl/models/fakeregfile_128x64.v")
    for memory in ("fakeram_256x64", "fakeram7_256x32"):
        models.append(memory_model(work, platform, memory))
    stubs, physical = physical_cells(work, netlists, models)
    if physical:
        print(f"empty models for physical cells: {', '.join(physical)}")
    sources = [BENCH, *netlists, *models, stubs]

    # VERILATOR
    # Verilator has no unknown state. Every variable starts at a random
    # value instead, from two seeds, so that a bit that a chain does not
    # flush out shows as a mismatch.
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--threads", "1",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--timescale", "1ns/1ps", f"+define+SCAN_TOP={arguments.level}",
        "--top-module", "scan_shift_tb", "-Mdir", objects, "-o", "scan_shift", *sources,
    ]
    if not build(command, os.path.join(work, "verilator.log")):
        return 1
    plusargs = []
    for chain, (flops, inverting) in enumerate(targets):
        plusargs += [f"+length{chain}={flops}", f"+inverting{chain}={inverting}"]
    runs = [(f"{arguments.level}, Verilator, random start {seed}",
             [os.path.join(objects, "scan_shift"), *plusargs, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"])
            for seed in SEEDS]

    # ICARUS
    # Icarus starts every flop unknown and resolves two drivers that
    # disagree to X, which Verilator cannot show. It evaluates the whole
    # functional netlist in every cycle, which takes about a minute for the
    # partition and a quarter of an hour for the top, so the top, whose
    # chains run through four copies of the same partition netlist, is
    # shifted from random starts only.
    if arguments.level == "ulc_pair":
        icarus = os.path.join(work, "scan_shift.vvp")
        command = ["iverilog", "-g2012", f"-DSCAN_TOP={arguments.level}", "-s", "scan_shift_tb", "-o", icarus,
                   *sources]
        if not build(command, os.path.join(work, "icarus.log")):
            return 1
        runs.append((f"{arguments.level}, Icarus, unknown start", ["vvp", "-n", icarus, *plusargs]))

    # RUN
    failed = not counted
    for title, command in runs:
        failed |= not simulate(title, command)
    print(f"{arguments.level}: scan shift {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
