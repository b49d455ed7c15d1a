#!/usr/bin/env python3
"""Count the cells of a gate netlist by unit and threshold, and hold it to the SLVT share and macro count.

With --names it checks instead that no instance shares its name with a net or port of the same module,
which a Verilog reader refuses (a cell named as a signal).
"""
import argparse
import collections
import re
import sys

SLVT_SHARE = 0.35
MACROS = {"fakeram7_256x256": 16, "fakeram7_128x64": 2}


def unit_of(name, depth):
    parts = re.split(r"[./]", name.lstrip("\\"))[:-1]
    parts = [re.sub(r"\[\d+\]$", "[*]", part) for part in parts[:depth]]
    return ".".join(parts) if parts else "(top)"


def name_clashes(path):
    """Instance names that are also declared as a net or port in the same module."""
    declared = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    clashes = []
    signals, cells, module = set(), set(), None
    with open(path) as handle:
        for line in handle:
            head = re.match(r"^\s*module\s+(\\\S+|\w+)", line)
            if head:
                signals, cells, module = set(), set(), head.group(1)
                continue
            if re.match(r"^\s*endmodule\b", line):
                clashes += [f"{module}: {name}" for name in sorted(signals & cells)]
                module = None
                continue
            match = declared.match(line)
            if match:
                signals.add(match.group(1))
                continue
            if re.match(r"^\s*(wire|input|output|inout)\b", line):
                raise ValueError(f"{path}: cannot read the declaration {line.strip()!r}")
            match = instance.match(line)
            if match and match.group(1) not in ("module", "assign"):
                cells.add(match.group(2))
    if module is not None:
        raise ValueError(f"{path}: module {module} has no endmodule")
    return clashes


def check_names(path):
    clashes = name_clashes(path)
    for clash in clashes:
        print(f"FAIL: instance named as a net or port: {clash}")
    if not clashes:
        print(f"{path}: no instance shares its name with a net or port")
    return 1 if clashes else 0


def main(path, depth, limits):
    masters = collections.Counter()
    units = collections.Counter()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            masters[match.group(1)] += 1
            units[unit_of(match.group(2), depth)] += 1
    cells = {master: count for master, count in masters.items() if "_ASAP7_75t_" in master}
    slvt = sum(count for master, count in cells.items() if master.endswith("_SL"))
    total = sum(cells.values())
    share = slvt / total if total else 0.0
    print(f"{path}: {total} cells, {slvt} SLVT ({100 * share:.1f}%)")
    if depth:
        for unit, count in sorted(units.items(), key=lambda item: -item[1]):
            print(f"  {unit:40s} {count:8d}")
    faults = []
    if not limits:
        return 0
    if share > SLVT_SHARE:
        faults.append(f"SLVT share {100 * share:.1f}% is over {100 * SLVT_SHARE:.0f}%")
    for master, wanted in MACROS.items():
        if masters[master] != wanted:
            faults.append(f"{masters[master]} {master}, expected {wanted}")
    for fault in faults:
        print("FAIL: " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a unit")
    parser.add_argument("--count-only", action="store_true", help="report without holding to the limits")
    parser.add_argument("--names", action="store_true", help="check only that no instance is named as a net")
    args = parser.parse_args()
    if args.names:
        try:
            sys.exit(check_names(args.netlist))
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            sys.exit(1)
    sys.exit(main(args.netlist, args.depth, not args.count_only))
