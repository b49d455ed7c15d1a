#!/usr/bin/env python3
"""Hold the SLVT share of the placed standard cells to the cap."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def  # noqa: E402

LIMIT = 0.35
PHYSICAL = {"tap cells": re.compile(r"^TAPCELL"), "fill": re.compile(r"^FILLER"), "decap": re.compile(r"^DECAP")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/flow/6_final.def")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share, %(default)s")
    args = parser.parse_args()

    try:
        layout = Def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"slvt_share: cannot read {args.def_file}: {error}")
        print("FAIL")
        return 1

    left_out = collections.Counter()
    cells = slvt = 0
    for _, master, status, *_ in layout.components:
        if status is None:
            left_out["unplaced"] += 1
        elif "_ASAP7_75t_" not in master:
            left_out["macros"] += 1
        elif any(pattern.match(master) for pattern in PHYSICAL.values()):
            left_out[next(kind for kind, pattern in PHYSICAL.items() if pattern.match(master))] += 1
        else:
            cells += 1
            slvt += master.endswith("_SL")

    if cells == 0:
        print(f"slvt_share: {args.def_file} has no placed standard cells")
        print("FAIL")
        return 1
    share = slvt / cells
    excluded = ", ".join(f"{left_out[kind]:,} {kind}" for kind in ("tap cells", "fill", "decap", "macros", "unplaced"))
    print(f"left out: {excluded}")
    print(f"SLVT share: {slvt:,} of {cells:,} placed standard cells, {100 * share:.1f}%, limit {100 * args.limit:.0f}%")
    print("PASS" if share <= args.limit else "FAIL")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
