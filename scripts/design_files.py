#!/usr/bin/env python3
"""Print the RTL files that design.json names, for make."""
import json
import sys

try:
    with open("design.json") as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"design.json: {error}")
print(" ".join(design.get("verilog") or design["files"]))
