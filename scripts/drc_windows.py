#!/usr/bin/env python3
"""Count the DRC windows that several sign-off runs covered, from the markers that each run listed.

Each run's drc/violations.txt gives every marker that the deck found in the windows it checked, stock
rules included, as 'RULE x0 y0 x1 y1' in um. A window counts as covered when at least --least marker
centres lie in it: markers that touch a window's edge from outside put a few centres into its
neighbours, while the stock rules leave some hundreds in each window that holds cells.
"""
import argparse
import math
import os
import sys

WINDOW_UM = 10.0


def covered(folder, width, height, least):
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    path = os.path.join(folder, "drc", "violations.txt")
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"drc_windows: {error}")
    centres, rules = {}, {}
    for number, row in enumerate(rows, 1):
        fields = row.split()
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        except (ValueError, IndexError):
            raise SystemExit(f"drc_windows: {path}:{number}: unread line {row!r}")
        column = min(columns - 1, int((x0 + x1) / 2 / width * columns))
        line = min(lines - 1, int((y0 + y1) / 2 / height * lines))
        centres[(column, line)] = centres.get((column, line), 0) + 1
        rules[fields[0]] = rules.get(fields[0], 0) + 1
    found = {window for window, count in centres.items() if count >= least}
    return found, columns * lines, rules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", help="sign-off output folders, each with drc/violations.txt")
    parser.add_argument("--least", type=int, default=50, help="marker centres that make a window covered")
    parser.add_argument("--die", nargs=2, type=float, default=[387.45, 277.83], metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()
    union = set()
    for folder in args.folders:
        mine, total, rules = covered(folder, *args.die, args.least)
        print(f"{folder}: {len(mine)} windows with markers, {len(mine - union)} new; "
              f"{sum(rules.values())} markers in {len(rules)} rules")
        union |= mine
    print(f"together: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
