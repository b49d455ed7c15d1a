#!/usr/bin/env python3
"""Count the cells of each flow stage by class, as a reStructuredText table.

Reads the synthesized netlist and the DEF of each stage from the build folder, and the ECO log for the
clock pads that give useful skew. Hold buffers are split by what their chain ends on: scan inputs (SI)
alone, or functional pins.
"""
import argparse
import collections
import os
import re
import sys

from rst_table import simple_table

STAGES = [("synthesis", "synth/ndpsync.v"), ("placement", "5_place.def"), ("clock tree", "6_1_cts.def"),
          ("tree repair", "6_2_repair.def"), ("route", "6_3_route.def"), ("ECO", "6_final.def")]
CLASSES = ["logic", "flops", "clock gates", "scan-enable tree", "scan port buffers", "port buffers",
           "placement repair buffers", "scan hop buffers", "clock-tree buffers", "clock pads", "useful-skew pads",
           "hold buffers, scan inputs", "hold buffers, functional inputs", "setup repair", "spare cells",
           "taps", "macros"]
LEFT_OUT = "fill and decap"
HOLD = r"^hold(_restore)?\d+$"
SPARE = r"^spare_"
PATTERNS = [
    (r"^scan_en_buffer_", "scan-enable tree"),
    (r"^scan_(in|out)_buffer_", "scan port buffers"),
    (r"^scan_hop_buffer_", "scan hop buffers"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^(load_slew|max_cap|max_length|wire|fanout)\d+$", "placement repair buffers"),
    (r"^(clkbuf_|clkload|macro_clock_buffer_|macro_tap_|branch_tap_|reg_clk_delay)", "clock-tree buffers"),
    (r"^clock_pad", "clock pads"),
    (HOLD, "hold"),
    (r"^(rebuffer|split|remap|clone|gate_clone)\d+$", "setup repair"),
]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def classify(name, master):
    # by name first, so that spare flops and ties never count as flops or logic
    if re.match(SPARE, name):
        return "spare cells"
    if master.startswith(("FILLER", "DECAP")):
        return LEFT_OUT
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("fakeram"):
        return "macros"
    if master.startswith(("DFF", "SDF")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    for pattern, kind in PATTERNS:
        if re.match(pattern, name):
            return kind
    return "logic"


def read_def(path):
    """Components and the sinks of every net, from a DEF."""
    cells, drivers, sinks = {}, {}, collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-":
                    cells[fields[1]] = fields[2]
            elif section == "nets":
                fields = line.split()
                if fields and fields[0] == "-":
                    net = fields[1]
                    fields = fields[2:]
                if not line.lstrip().startswith(("(", "-")):
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if inst == "PIN":
                        sinks[net].append((inst, pin))
                    elif pin in OUTPUT_PINS:
                        drivers[inst] = net
                        outputs[inst].append(net)
                    else:
                        sinks[net].append((inst, pin))
    return cells, drivers, sinks, outputs


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", re.M)
    with open(path) as handle:
        for master, name in pattern.findall(handle.read()):
            if master not in ("module", "input", "output", "wire", "assign"):
                cells[name.lstrip("\\")] = master
    return cells


def hold_kind(name, drivers, sinks, cells, depth=0):
    """'scan' when every pin behind a hold buffer chain is a scan input."""
    pins = set()
    for inst, pin in sinks.get(drivers.get(name), []):
        if re.match(HOLD, inst) and depth < 64:
            pins.add(hold_kind(inst, drivers, sinks, cells, depth + 1))
        else:
            pins.add("scan" if pin == "SI" else "functional")
    if not pins:
        raise SystemExit(f"cell_classes: hold buffer {name} drives nothing")
    return "scan" if pins == {"scan"} else "functional"


def skew_pads(log):
    """Clock pads that the ECO stage added for useful skew, from its log."""
    total = 0
    with open(log) as handle:
        for line in handle:
            found = re.match(r"^capture skew \S+: [\d.]+ ps, (\d+) buffers", line)
            if found:
                total += int(found.group(1))
    return total


def unit(name):
    """The unit of an instance: the block's top-level module, and lanes, streams and pairs with their index
    dropped."""
    parts = name.replace("\\", "").split(".")
    keep = parts[:1]
    for part in parts[1:-1]:
        if re.match(r"^(u_|g_)", part):
            keep.append(part)
    return re.sub(r"\[\d+\]", "[*]", ".".join(keep[:4]))


def repair_units(path):
    """Setup repair cells and hold buffers of a DEF by the units of the registers, macros and ports that
    their outputs reach through logic."""
    cells, drivers, sinks, outputs = read_def(path)
    kinds = {name: classify(name, master) for name, master in cells.items()}
    reached = {}

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = set()
        found = set()
        for net in outputs.get(name, []):
            for inst, pin in sinks.get(net, []):
                if inst == "PIN":
                    found.add("ports")
                elif kinds.get(inst) in ("flops", "macros", "clock gates"):
                    found.add(unit(inst))
                elif inst in kinds:
                    found |= reach(inst)
        reached[name] = found
        return found

    sys.setrecursionlimit(200000)
    counts = collections.Counter()
    for name, kind in kinds.items():
        if kind in ("setup repair", "hold"):
            units = sorted(reach(name)) or ["nothing"]
            counts[(kind, units[0] if len(units) == 1 else "several units")] += 1
    return counts


def count(path, build):
    counts = collections.Counter()
    if path.endswith(".v"):
        cells, drivers, sinks = read_netlist(path), {}, {}
    else:
        cells, drivers, sinks, _ = read_def(path)
    for name, master in cells.items():
        kind = classify(name, master)
        if kind == "hold":
            kind = f"hold buffers, {hold_kind(name, drivers, sinks, cells)} inputs"
        counts[kind] += 1
    if path.endswith("6_final.def"):
        pads = skew_pads(os.path.join(build, "logs", "6_4_eco.log"))
        if pads > counts["clock pads"]:
            raise SystemExit(f"cell_classes: {pads} useful-skew pads in the log, {counts['clock pads']} clock pads")
        counts["clock pads"] -= pads
        counts["useful-skew pads"] = pads
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", nargs="?", default="build/flow")
    parser.add_argument("--units", metavar="STAGE_DEF", help="instead, setup repair and hold buffers of one DEF by unit")
    args = parser.parse_args()
    if args.units:
        counts = repair_units(args.units)
        for kind in ("setup repair", "hold"):
            print(f"{kind}: {sum(v for (k, _), v in counts.items() if k == kind):,}")
            for (k, name), value in sorted(counts.items(), key=lambda item: -item[1]):
                if k == kind:
                    print(f"  {value:7,}  {name}")
        return 0
    columns = []
    for label, file in STAGES:
        path = os.path.join(args.build, file)
        if not os.path.exists(path):
            raise SystemExit(f"cell_classes: {path} is missing")
        columns.append((label, count(path, args.build)))
    unknown = set().union(*(set(c) for _, c in columns)) - set(CLASSES) - {LEFT_OUT}
    if unknown:
        raise SystemExit(f"cell_classes: unclassified {sorted(unknown)}")
    rows = [[kind] + [f"{c[kind]:,}" for _, c in columns] for kind in CLASSES]
    rows.append(["placed cells, taps and macros aside"] +
                [f"{sum(c[k] for k in CLASSES if k not in ('taps', 'macros')):,}" for _, c in columns])
    rows.append([LEFT_OUT + " (left out)"] + [f"{c[LEFT_OUT]:,}" for _, c in columns])
    header = ["Class"] + [label for label, _ in columns]
    print(simple_table(header, rows))


if __name__ == "__main__":
    sys.exit(main())
