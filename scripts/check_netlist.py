#!/usr/bin/env python3
"""Count the cells of a gate netlist by unit and threshold, and hold it to the SLVT share and macro count."""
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
    args = parser.parse_args()
    sys.exit(main(args.netlist, args.depth, not args.count_only))
