#!/usr/bin/env python3
"""What the router's repairs did at each flow stage, from its logs, as a reStructuredText table.

Reads build/flow/logs/{5_place,6_2_repair,6_3_route,6_4_eco}.log and sums the router's summary lines
(RSZ-0094 setup ends found, RSZ-0040/0059 buffers inserted and removed by setup repair, RSZ-0051 cells
resized with their threshold swaps, RSZ-0043 pin swaps, RSZ-9903 cones rebuilt, RSZ-0038 design-rule
buffers, RSZ-0027/0028 port buffers, RSZ-0032 hold buffers) and the ECO's own lines on clock pads and on
the hold buffers that it takes out and puts back. A log that is missing, or a stage without any such line,
stops the script.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from rst_table import simple_table  # noqa: E402

STAGES = [("placement", "5_place"), ("tree repair", "6_2_repair"), ("route", "6_3_route"), ("ECO", "6_4_eco")]
ROWS = [
    ("setup ends failing when repair begins", "ends"),
    ("buffers inserted by setup repair", "inserted"),
    ("buffers removed by setup repair", "removed"),
    ("cells resized by setup repair", "resized"),
    ("of these, threshold swaps", "vt"),
    ("pin swaps", "swaps"),
    ("cones of logic rebuilt", "cones"),
    ("design-rule buffers (slew, load)", "design"),
    ("port buffers", "ports"),
    ("hold buffers inserted", "hold"),
    ("clock pads (ECO)", "pads"),
    ("hold buffers taken out (ECO trim)", "trimmed"),
    ("delay cells put back (ECO)", "restored"),
]
LINES = [
    (r"\[INFO RSZ-0094\] Found (\d+) endpoints with setup violations", "ends", "first"),
    (r"\[INFO RSZ-0040\] Inserted (\d+) buffers\.", "inserted", "sum"),
    (r"\[INFO RSZ-0059\] Removed (\d+) buffers", "removed", "sum"),
    (r"\[INFO RSZ-0051\] Resized (\d+) instances: .*?(\d+) VT", "resized", "sum"),
    (r"\[INFO RSZ-0043\] Swapped pins on (\d+) instances", "swaps", "sum"),
    (r"\[INFO RSZ-9903\] Rebuilt (\d+) cones", "cones", "sum"),
    (r"\[INFO RSZ-0038\] Inserted (\d+) buffers in", "design", "sum"),
    (r"\[INFO RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers", "ports", "sum"),
    (r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers", "hold", "sum"),
    (r"^eco round \d+: (\d+) clock pads", "pads", "sum"),
    (r"^eco: (\d+) hold buffers taken out", "trimmed", "sum"),
    (r"^eco: (\d+) delay cells put back", "restored", "sum"),
]


def read(path):
    figures = {key: 0 for _, key in ROWS}
    seen = set()
    with open(path) as handle:
        for line in handle:
            for pattern, key, how in LINES:
                found = re.search(pattern, line)
                if not found:
                    continue
                value = int(found.group(1))
                if key == "ends" and key in seen:
                    continue
                figures[key] += value
                seen.add(key)
                if key == "resized":
                    figures["vt"] += int(found.group(2))
    if not seen:
        raise SystemExit(f"repair_kinds: no repair lines in {path}")
    return figures


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
    columns = []
    for label, stage in STAGES:
        path = os.path.join(build, "logs", f"{stage}.log")
        if not os.path.exists(path):
            raise SystemExit(f"repair_kinds: {path} is missing")
        columns.append((label, read(path)))
    rows = [[text] + [f"{figures[key]:,}" for _, figures in columns] for text, key in ROWS]
    header = ["Repair"] + [label for label, _ in columns]
    print(simple_table(header, rows))


if __name__ == "__main__":
    sys.exit(main())
