#!/usr/bin/env python3
"""Hold the slew at every register and macro clock pin of the routed layout to the limit at typical.

Reads the clock-tree report of the final layout (make clock-report): one row per macro and corner
with its clock pin's slew, and the worst register clock pin slew per corner. Sign-off's clock check
counts register pins only; this check adds the 18 macro clock pins. A missing corner, a missing
macro row or a line that can't be read fails.
"""
import argparse
import re
import sys

LIMIT_PS = 60.0
CORNER = "typical"
MACROS = 18
MACRO_ROW = re.compile(r"^(\S+\.u_macro)\s+(slow|typical|fast)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$")
WORST = re.compile(r"^worst (register|macro) clock pin slew at (slow|typical|fast): ([\d.]+) ps$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", nargs="?", default="build/flow/reports/6_final_clock_tree.rpt")
    args = parser.parse_args()
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"check_clock_slew: FAIL: {error}")
        return 1
    macros, worst, faults = {}, {}, []
    in_macros = False
    for line in lines:
        if line.startswith("macro "):
            if line.split()[-1] != "slew_ps":
                faults.append(f"the macro table has no slew column: {line!r}")
            in_macros = True
            continue
        if not line.strip():
            in_macros = False
            continue
        if in_macros:
            found = MACRO_ROW.match(line)
            if not found:
                faults.append(f"unread macro row: {line!r}")
                continue
            macros.setdefault(found.group(1), {})[found.group(2)] = float(found.group(6))
        elif line.startswith("worst "):
            found = WORST.match(line)
            if not found:
                faults.append(f"unread line: {line!r}")
                continue
            worst[(found.group(1), found.group(2))] = float(found.group(3))
    if len(macros) != MACROS:
        faults.append(f"{len(macros)} macros in the report, {MACROS} expected")
    for name, corners in sorted(macros.items()):
        if set(corners) != {"slow", "typical", "fast"}:
            faults.append(f"{name}: corners {sorted(corners)}")
            continue
        if corners[CORNER] > LIMIT_PS:
            faults.append(f"{name}: clock pin slew {corners[CORNER]:.1f} ps at {CORNER} (at most {LIMIT_PS:.0f})")
    for kind in ("register", "macro"):
        if (kind, CORNER) not in worst:
            faults.append(f"no worst {kind} clock pin slew at {CORNER}")
        elif worst[(kind, CORNER)] > LIMIT_PS:
            faults.append(f"worst {kind} clock pin slew {worst[(kind, CORNER)]:.1f} ps at {CORNER} (at most {LIMIT_PS:.0f})")
    for fault in faults:
        print(f"check_clock_slew: {fault}")
    figures = ", ".join(f"{kind} {worst[(kind, corner)]:.1f} ps at {corner}"
                        for kind in ("register", "macro") for corner in ("slow", "typical", "fast")
                        if (kind, corner) in worst)
    print(f"check_clock_slew: {'FAIL' if faults else 'PASS'}: {len(macros)} macros; {figures}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
