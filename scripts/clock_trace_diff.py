#!/usr/bin/env python3
"""Two clock traces of one level side by side (scripts/clock_trace.tcl).

For each register in both traces, every stage of its clock path with the
wire capacitance and arrivals of the first trace, the second's, and the
change. With --spef, each net on the paths whose wire capacitance changed
by more than --min-ff is looked up in both extractions, and its coupling
capacitance is listed by the neighbouring net, largest change first.

A report, not a check: it exits non-zero only when an input cannot be read
or a register or net that it is asked for is missing.
"""
import argparse
import gzip
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_trace(path):
    paths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 11:
            fail(f"{path}:{number}: {len(fields)} fields, not 11: {line}")
        register, stage, driver, master, net, fanout, pin_cap, wire_cap, driver_ps, next_pin, next_ps = fields
        paths.setdefault(register, []).append(
            dict(stage=int(stage), driver=driver, master=master, net=net, fanout=int(fanout),
                 pin_cap=float(pin_cap), wire_cap=float(wire_cap), driver_ps=float(driver_ps),
                 next_pin=next_pin, next_ps=float(next_ps)))
    if not paths:
        fail(f"{path} holds no clock path")
    return paths


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_coupling(path, nets):
    """Ground and coupling capacitance of the given nets, in fF."""
    # Names are compared without their escapes, which the database and the
    # extraction write differently.
    wanted = {net.replace("\\", ""): net for net in nets}
    names = {}
    unit = 1.0
    result = {}
    current = None
    section = None
    try:
        handle = open_text(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            line = line.strip()
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif section == "names" and re.match(r"\*[A-Z]", line):
                section = None
                if not line.startswith("*D_NET"):
                    continue
            if line.startswith("*D_NET"):
                section = None
                key = line.split()[1]
                name = names.get(key, key).replace("\\", "")
                current = wanted.get(name)
                if current:
                    result[current] = {"ground": 0.0, "coupling": {}}
            elif current and line.startswith("*CAP"):
                section = "cap"
            elif current and line.startswith(("*RES", "*END", "*CONN")):
                section = None if not line.startswith("*CONN") else "conn"
                if line.startswith("*END"):
                    current = None
            elif current and section == "cap" and line:
                fields = line.split()
                if len(fields) == 3:
                    result[current]["ground"] += float(fields[2]) * unit
                elif len(fields) == 4:
                    other = fields[2]
                    key = other.split(":")[0]
                    other_net = names.get(key, key).replace("\\", "")
                    if other_net == current.replace("\\", ""):
                        other = fields[1]
                        key = other.split(":")[0]
                        other_net = names.get(key, key).replace("\\", "")
                    coupling = result[current]["coupling"]
                    coupling[other_net] = coupling.get(other_net, 0.0) + float(fields[3]) * unit
    missing = set(wanted.values()) - set(result)
    if missing:
        fail(f"{path} has no net {sorted(missing)[0]} (and {len(missing) - 1} more)")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--spef", nargs=2, metavar=("FIRST", "SECOND"))
    parser.add_argument("--min-ff", type=float, default=0.5)
    parser.add_argument("--partners", type=int, default=8)
    args = parser.parse_args()

    first = read_trace(args.first)
    second = read_trace(args.second)
    common = [register for register in first if register in second]
    if not common:
        fail("the two traces share no register")
    changed_nets = []
    for register in common:
        print(f"{register}: clock pin {first[register][-1]['next_ps']:.2f} -> {second[register][-1]['next_ps']:.2f} ps "
              f"({second[register][-1]['next_ps'] - first[register][-1]['next_ps']:+.2f})")
        second_stages = {stage["net"]: stage for stage in second[register]}
        for stage in first[register]:
            other = second_stages.get(stage["net"])
            if other is None:
                print(f"  {stage['stage']:2d} {stage['net']:<36} only in the first")
                continue
            wire_change = other["wire_cap"] - stage["wire_cap"]
            print(f"  {stage['stage']:2d} {stage['net']:<36} {stage['master']:<22} fanout {stage['fanout']:3d} -> {other['fanout']:3d}"
                  f"  wire {stage['wire_cap']:7.3f} -> {other['wire_cap']:7.3f} ({wire_change:+.3f})"
                  f"  pins {stage['pin_cap']:6.3f} -> {other['pin_cap']:6.3f}"
                  f"  next {stage['next_ps']:7.2f} -> {other['next_ps']:7.2f} ({other['next_ps'] - stage['next_ps']:+.2f})")
            if abs(wire_change) > args.min_ff and stage["net"] not in changed_nets:
                changed_nets.append(stage["net"])
        first_nets = {stage["net"] for stage in first[register]}
        for stage in second[register]:
            if stage["net"] not in first_nets:
                print(f"  {stage['stage']:2d} {stage['net']:<36} only in the second")
    if args.spef and changed_nets:
        base = read_coupling(args.spef[0], changed_nets)
        revision = read_coupling(args.spef[1], changed_nets)
        print(f"coupling of the {len(changed_nets)} nets whose wire changed by more than {args.min_ff} fF")
        for net in changed_nets:
            a, b = base[net], revision[net]
            print(f"{net}: ground {a['ground']:.3f} -> {b['ground']:.3f} fF, coupling "
                  f"{sum(a['coupling'].values()):.3f} -> {sum(b['coupling'].values()):.3f} fF")
            partners = set(a["coupling"]) | set(b["coupling"])
            ranked = sorted(partners, key=lambda name: -abs(b["coupling"].get(name, 0.0) - a["coupling"].get(name, 0.0)))
            for name in ranked[:args.partners]:
                before, after = a["coupling"].get(name, 0.0), b["coupling"].get(name, 0.0)
                print(f"    {name:<48} {before:7.3f} -> {after:7.3f} ({after - before:+.3f})")


if __name__ == "__main__":
    main()
