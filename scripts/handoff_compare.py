#!/usr/bin/env python3
"""Compare the hand-off views, as the router reads them back, with the routed layout."""
import argparse
import filecmp
import os
import re
import sys
from collections import Counter, defaultdict

FILES = ["ndpsync.odb", "ndpsync.def", "ndpsync.gds", "ndpsync.lef", "ndpsync_slow.lib", "ndpsync_typical.lib",
         "ndpsync_fast.lib", "ndpsync.v", "ndpsync.spef", "pin_order.txt", "ndpsync_func.sdc", "ndpsync_shift.sdc",
         "ndpsync_spares.csv"]
COPIES = {"ndpsync.odb": "6_final.odb", "ndpsync.def": "6_final.def", "ndpsync.gds": "6_final.gds",
          "ndpsync.v": "6_final.v", "ndpsync.spef": "6_final.spef"}
CORNERS = ("slow", "typical", "fast")
VIEWS = ("abstract", "def", "odb") + CORNERS
MODES = ("func", "shift")
TOLERANCE_NM = 1
AREA_TOLERANCE_UM2 = 0.01
EDGES = ("north", "south", "east", "west")

# STA-9716 names a Liberty pin without timing; the arc comparison judges those pins itself.
ROUTER_FAULT = re.compile(r"\[(ERROR|WARNING) (?!STA-9716\])|^Error")
MACHINE_PATH = re.compile(r"(^|[\s{\[\"'=])/(opt|work|var|tmp)\b")
SHAPE = re.compile(r"^shape (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$")
PIN = re.compile(r"^pin (\S+) (INPUT|OUTPUT|INOUT) (SIGNAL|POWER|GROUND|CLOCK|ANALOG|RESET|SCAN|TIEOFF)$")
LIB_PIN = re.compile(r"^ (\S+) (input|output|inout|internal|power|ground)( [\d.]+(-[\d.]+)?)?$")
ARC_SET = re.compile(r"^ (\S+) -> (\S+)$")
ARC_ROLE = re.compile(r"^  ([A-Za-z][A-Za-z ]*)$")
ARC_EDGES = re.compile(r"^  [\^v] -> [\^v]$")
CLOCK_TO_OUTPUT = {"Reg Clk to Q", "Latch En to Q"}

faults = []


def fault(text):
    faults.append(text)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fault(f"cannot read {path}: {error.strerror}")
        return []


def read_physical(path):
    view = {"units": None, "macros": [], "design": None, "pins": {}, "ports": {}}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if SHAPE.match(line):
            name, layer, *box = SHAPE.match(line).groups()
            if name not in view["pins"]:
                fault(f"{path}:{number}: shape of an unknown pin {name}")
                continue
            view["pins"][name]["shapes"].append((layer, *map(int, box)))
        elif PIN.match(line):
            name, direction, use = PIN.match(line).groups()
            view["pins"][name] = {"direction": direction, "use": use, "shapes": []}
        elif len(words) == 4 and words[0] == "port" and (words[2] == "-" or words[2].isdigit()):
            view["ports"][words[1]] = (None if words[2] == "-" else int(words[2]), words[3])
        elif len(words) == 2 and words[0] == "units" and words[1].isdigit():
            view["units"] = int(words[1])
        elif len(words) == 5 and words[0] == "macro" and words[3].isdigit() and words[4].isdigit():
            view["macros"].append((words[1], words[2], int(words[3]), int(words[4])))
        elif len(words) == 6 and words[0] == "design" and all(re.match(r"-?\d+$", word) for word in words[2:]):
            view["design"] = (words[1], *map(int, words[2:]))
        else:
            fault(f"{path}:{number}: unread line: {line!r}")
    if not view["units"]:
        fault(f"{path}: no units")
    return view


def read_liberty(path):
    view = {"cells": [], "cell": None, "library": None, "pins": {}, "arcs": defaultdict(set)}
    section = "head"
    arc_set = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if section == "head" and len(words) == 4 and words[0] == "cell":
            try:
                view["cells"].append((words[1], words[2], float(words[3])))
            except ValueError:
                fault(f"{path}:{number}: unread line: {line!r}")
        elif section == "head" and len(words) == 2 and words[0] == "Cell":
            view["cell"] = words[1]
        elif section == "head" and len(words) == 2 and words[0] == "Library":
            view["library"] = words[1]
        elif section == "head" and words and words[0] == "File":
            section = "pins"
        elif section == "pins" and LIB_PIN.match(line):
            view["pins"][LIB_PIN.match(line).group(1)] = LIB_PIN.match(line).group(2)
        elif section == "pins" and not line:
            section = "gap"
        elif section == "gap" and line == "Timing arcs":
            section = "arcs"
        elif section == "arcs" and ARC_SET.match(line):
            arc_set = ARC_SET.match(line).groups()
        elif section == "arcs" and arc_set and ARC_EDGES.match(line):
            pass
        elif section == "arcs" and arc_set and ARC_ROLE.match(line):
            source, target = arc_set
            view["arcs"][target].add((source, ARC_ROLE.match(line).group(1)))
        else:
            fault(f"{path}:{number}: unread line: {line!r}")
    if section != "arcs":
        fault(f"{path}: the cell report has no timing arcs")
    return view


def join_continued(lines):
    joined, current = [], ""
    for line in lines:
        if line.endswith("\\"):
            current += line[:-1] + " "
        else:
            joined.append(current + line)
            current = ""
    return joined


def port_names(text):
    names = []
    for braced, bare in re.findall(r"get_ports (?:\{([^}]*)\}|([^\s\]]+))", text):
        names += (braced or bare).split()
    return names


def read_sdc(path):
    sdc = {"clocks": {}, "inputs": defaultdict(set), "outputs": defaultdict(set), "max_delay": set(),
           "no_hold": set(), "held": set(), "budgets": 0}
    for line in join_continued(read_lines(path)):
        if MACHINE_PATH.search(line):
            fault(f"{path} names a path of this machine: {line[:100]}")
        command = line.split()[0] if line.split() else ""
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line)
            for port in port_names(line):
                sdc["clocks"][name.group(1) if name else port] = port
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?([^}\]\s]+)\}?\]", line)
            if not re.match(r"^\S+ -?[\d.]+ ", line) or "-reference_pin" not in line or not clock:
                fault(f"{path}: a port budget without a number, clock or reference pin: {line[:100]}")
                continue
            sdc["budgets"] += 1
            for port in port_names(line):
                sdc["inputs" if command == "set_input_delay" else "outputs"][port].add(clock.group(1))
        elif command in ("set_max_delay", "set_false_path"):
            start = re.search(r"-from (.*?)(-to |-through |$)", line)
            ports = set(port_names(start.group(1))) if start else set()
            if command == "set_max_delay":
                sdc["max_delay"] |= ports
            elif "-hold" in line.split() and "-setup" not in line.split():
                sdc["no_hold"] |= ports
        elif command == "set_case_analysis":
            sdc["held"] |= set(port_names(line))
    if not sdc["clocks"]:
        fault(f"{path}: no clock")
    return sdc


def sides(shapes, width, height, tolerance):
    touched = set()
    for _, x0, y0, x1, y1 in shapes:
        touched |= {edge for edge, near in (("west", x0 <= tolerance), ("east", x1 >= width - tolerance),
                                             ("south", y0 <= tolerance), ("north", y1 >= height - tolerance)) if near}
    return "+".join(edge for edge in EDGES if edge in touched) or "inside"


def compare_pins(names, reference, other, offset, units):
    label = " against ".join(names)
    tolerance = TOLERANCE_NM * units / 1000
    worst, matched = 0, 0
    for name in sorted(set(reference) - set(other)):
        fault(f"{label}: {name} is in the {names[0]} only")
    for name in sorted(set(other) - set(reference)):
        fault(f"{label}: {name} is in the {names[1]} only")
    for name in sorted(set(reference) & set(other)):
        first, second = reference[name], other[name]
        for key in ("direction", "use"):
            if first[key] != second[key]:
                fault(f"{label}: {name} {key} {first[key]} against {second[key]}")
        layers = sorted({shape[0] for shape in first["shapes"]})
        if layers != sorted({shape[0] for shape in second["shapes"]}):
            fault(f"{label}: {name} on {layers} against {sorted({shape[0] for shape in second['shapes']})}")
            continue
        moved = sorted((layer, x0 - offset[0], y0 - offset[1], x1 - offset[0], y1 - offset[1])
                       for layer, x0, y0, x1, y1 in second["shapes"])
        if len(first["shapes"]) != len(moved):
            fault(f"{label}: {name} has {len(first['shapes'])} shapes against {len(moved)}")
            continue
        for shape, twin in zip(sorted(first["shapes"]), moved):
            difference = max(abs(a - b) for a, b in zip(shape[1:], twin[1:])) if shape[0] == twin[0] else None
            if difference is None or difference > tolerance:
                fault(f"{label}: {name} shape {shape} against {twin}")
            else:
                worst = max(worst, difference)
                matched += 1
    return matched, worst * 1000 / units


def port_class(name, direction, port, sdc):
    """How the func SDC and the layout say a port is timed, and against which clocks."""
    if direction == "INPUT":
        if name in sdc["clocks"].values():
            return "clock port", set()
        if name in sdc["held"]:
            return "held by set_case_analysis", set()
        if name in sdc["inputs"]:
            return ("unloaded in the layout", set()) if port[0] == 0 else ("timed", sdc["inputs"][name])
        if name in sdc["max_delay"]:
            return "bounded by set_max_delay only", set()
    elif name in sdc["outputs"]:
        return ("held by a tie cell", set()) if port[1] == "constant" else ("timed", sdc["outputs"][name])
    return "unconstrained", set()


def compare_arcs(corner, layout, liberty, sdc):
    clock_port = sdc["clocks"]
    notes = defaultdict(list)
    timed = Counter()
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        arcs = liberty["arcs"].get(name, set())
        checks = {(source, role) for source, role in arcs if role in ("setup", "hold")}
        launches = {source for source, role in arcs if role in CLOCK_TO_OUTPUT}
        if checks or launches:
            timed["ports"] += 1
        kind, clocks = port_class(name, pin["direction"], layout["ports"].get(name, (None, "-")), sdc)
        wanted = {clock_port.get(clock) for clock in clocks}
        if kind == "unconstrained":
            fault(f"{corner}: {name} has no constraint in the func SDC")
        elif kind != "timed":
            notes[kind].append(name)
        if pin["direction"] == "INPUT":
            if launches:
                fault(f"{corner}: input {name} has a clock-to-output arc")
            if kind == "bounded by set_max_delay only":
                if any(role == "hold" for _, role in checks) and name in sdc["no_hold"]:
                    fault(f"{corner}: {name} has a hold check, which the SDC sets false")
                timed["setup only"] += bool(checks)
            elif kind != "timed" and checks:
                fault(f"{corner}: {name} has checks {sorted(checks)}, none expected")
            elif kind == "timed":
                missing = {(source, role) for source in wanted for role in ("setup", "hold")} - checks
                for source, role in sorted(missing):
                    fault(f"{corner}: {name} has no {role} check against {source}")
                timed["setup and hold"] += not missing
                others = {source for source, _ in checks} - wanted
                if others:
                    notes["also checked against another clock"].append(f"{name} ({' '.join(sorted(others))})")
        else:
            if checks:
                fault(f"{corner}: output {name} has checks {sorted(checks)}")
            if kind != "timed" and launches:
                fault(f"{corner}: {name} has clock-to-output arcs, none expected")
            elif kind == "timed":
                for source in sorted(wanted - launches):
                    fault(f"{corner}: {name} has no clock-to-output arc from {source}")
                timed["clock to output"] += not wanted - launches
                if launches - wanted:
                    notes["also launched by another clock"].append(f"{name} ({' '.join(sorted(launches - wanted))})")
    return timed, notes


def check_files(args, summary):
    present = set(os.listdir(args.handoff)) if os.path.isdir(args.handoff) else set()
    for name in FILES:
        path = os.path.join(args.handoff, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fault(f"{path} is missing or empty")
    for name in sorted(present - set(FILES)):
        fault(f"{args.handoff} holds {name}, which is no part of the hand-off")
    originals = {name: os.path.join(args.routed, source) for name, source in COPIES.items()}
    originals["pin_order.txt"] = args.pin_order
    # the spare map as drawn again from the delivered DEF
    originals["ndpsync_spares.csv"] = os.path.join(args.dumps, "spares.csv")
    for name, original in sorted(originals.items()):
        copy = os.path.join(args.handoff, name)
        if not os.path.isfile(original):
            fault(f"{original} is missing, so {copy} cannot be compared")
        elif os.path.isfile(copy) and not filecmp.cmp(copy, original, shallow=False):
            fault(f"{copy} differs from {original}")
    summary.append(f"files: {len(present & set(FILES))} of {len(FILES)} present, "
                   f"{len(originals)} compared with their sources")


def check_layouts(abstract, layouts, summary):
    layout = layouts["def"]
    design, x0, y0, x1, y1 = layout["design"]
    units = layout["units"]
    if layouts["odb"]["design"] != layout["design"] or layouts["odb"]["units"] != units:
        fault(f"ODB design {layouts['odb']['design']} against DEF {layout['design']}")
    compare_pins(("DEF", "ODB"), layout["pins"], layouts["odb"]["pins"], (0, 0), units)
    if layouts["odb"]["ports"] != layout["ports"]:
        fault("the port loads and sources of the ODB differ from the DEF")
    if len(abstract["macros"]) != 1 or abstract["units"] != units:
        fault(f"the LEF holds {len(abstract['macros'])} macros in units of {abstract['units']}, expected one in {units}")
        return
    name, kind, width, height = abstract["macros"][0]
    if name != design or kind != "BLOCK":
        fault(f"LEF macro {name} of class {kind}, DEF design {design}")
    die_difference = max(abs(width - (x1 - x0)), abs(height - (y1 - y0))) * 1000 / units
    if die_difference > TOLERANCE_NM:
        fault(f"LEF SIZE {width / units} x {height / units} um, DEF DIEAREA {(x1 - x0) / units} x {(y1 - y0) / units} um")
    summary.append(f"die: LEF {width / units:.3f} x {height / units:.3f} um, DEF {(x1 - x0) / units:.3f} x "
                   f"{(y1 - y0) / units:.3f} um, difference {die_difference:.0f} nm")

    matched, worst = compare_pins(("LEF", "DEF"), abstract["pins"], layout["pins"], (x0, y0), units)
    supplies = sorted(pin for pin, entry in layout["pins"].items() if entry["use"] in ("POWER", "GROUND"))
    summary.append(f"pins: LEF {len(abstract['pins'])}, DEF {len(layout['pins'])}, ODB {len(layouts['odb']['pins'])}, "
                   f"supplies {' '.join(supplies)}; {matched} shapes matched, worst difference {worst:.0f} nm")

    placement = Counter()
    tolerance = TOLERANCE_NM * units / 1000
    for pin, entry in abstract["pins"].items():
        side = sides(entry["shapes"], width, height, tolerance)
        twin = layout["pins"].get(pin)
        if twin and sides([(layer, a - x0, b - y0, c - x0, d - y0) for layer, a, b, c, d in twin["shapes"]],
                          x1 - x0, y1 - y0, tolerance) != side:
            fault(f"{pin} lies on the {side} edge in the LEF but not in the DEF")
        if (entry["use"] == "SIGNAL" and "+" in side) or side == "inside":
            fault(f"{pin} touches {side}")
        placement[(side, " ".join(sorted({shape[0] for shape in entry["shapes"]})))] += 1
    summary.append("edges: " + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(placement.items())))


def check_liberty(corner, path, layout, sdc, summary):
    design, x0, y0, x1, y1 = layout["design"]
    die_area = (x1 - x0) * (y1 - y0) / layout["units"] ** 2
    signal = {pin: entry for pin, entry in layout["pins"].items() if entry["use"] not in ("POWER", "GROUND")}
    supplies = sorted(set(layout["pins"]) - set(signal))
    liberty = read_liberty(path)
    if [cell[:2] for cell in liberty["cells"]] != [(f"{design}_{corner}", design)]:
        fault(f"{corner}: cells {liberty['cells']}, expected {design}_{corner}/{design} alone")
        return
    if (liberty["library"], liberty["cell"]) != liberty["cells"][0][:2]:
        fault(f"{corner}: the cell report names {liberty['library']}/{liberty['cell']}")
    area = liberty["cells"][0][2]
    if abs(area - die_area) > AREA_TOLERANCE_UM2:
        fault(f"{corner}: cell area {area:.3f} um2, die area {die_area:.3f} um2")
    pins = {pin for pin, direction in liberty["pins"].items() if direction not in ("power", "ground")}
    for pin in sorted(set(signal) - pins):
        fault(f"{corner}: DEF port {pin} is no pin of the Liberty cell")
    for pin in sorted(pins - set(signal)):
        fault(f"{corner}: Liberty pin {pin} is no port of the DEF")
    for pin in sorted(pins & set(signal)):
        if liberty["pins"][pin] != signal[pin]["direction"].lower():
            fault(f"{corner}: {pin} is {liberty['pins'][pin]} in Liberty, {signal[pin]['direction']} in the DEF")
    supply_pins = sorted(pin for pin, direction in liberty["pins"].items() if direction in ("power", "ground"))
    if supply_pins != supplies:
        fault(f"{corner}: supply pins {supply_pins}, DEF {supplies}")
    timed, notes = compare_arcs(corner, layout, liberty, sdc)
    summary.append(f"{corner}: {liberty['cells'][0][0]}/{design}, area {area:.3f} um2 (die {die_area:.3f}), "
                   f"{len(pins)} ports, {timed['ports']} with arcs: {timed['setup and hold']} inputs with setup "
                   f"and hold, {timed['setup only']} with setup only, {timed['clock to output']} outputs with "
                   f"clock to output")
    if corner == CORNERS[0]:
        summary.extend(f"  {label}: {' '.join(names)}" for label, names in sorted(notes.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--routed", default="build/flow")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--dumps", default="build/flow/handoff_check")
    args = parser.parse_args()
    summary = []
    check_files(args, summary)

    for view in VIEWS:
        log = os.path.join(args.dumps, view + ".log")
        for number, line in enumerate(read_lines(log), 1):
            if ROUTER_FAULT.search(line):
                fault(f"{log}:{number}: {line}")

    sdcs = {mode: read_sdc(os.path.join(args.handoff, f"ndpsync_{mode}.sdc")) for mode in MODES}
    summary.append("sdc: " + ", ".join(f"{mode} {sdc['budgets']} port budgets with reference pins"
                                       for mode, sdc in sdcs.items()))

    abstract = read_physical(os.path.join(args.dumps, "abstract.txt"))
    layouts = {view: read_physical(os.path.join(args.dumps, view + ".txt")) for view in ("def", "odb")}
    if not layouts["def"]["design"]:
        fault("the DEF gave no design, so nothing was compared with it")
        return report(summary)
    check_layouts(abstract, layouts, summary)
    for corner in CORNERS:
        check_liberty(corner, os.path.join(args.dumps, corner + ".txt"), layouts["def"], sdcs["func"], summary)
    return report(summary)


def report(summary):
    for line in summary:
        print(f"handoff_compare: {line}")
    for text in faults[:40]:
        print(f"handoff_compare: FAIL: {text}")
    if len(faults) > 40:
        print(f"handoff_compare: {len(faults) - 40} more faults")
    print(f"handoff_compare: {'FAIL' if faults else 'PASS'}: {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
