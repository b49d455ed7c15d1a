#!/usr/bin/env python3
"""Spare-cell reach and cluster sites.

The reach is the distance at which the wiring of one spare gate, put into a path by metal alone, costs a
tenth of the core clock period at the slow corner: a wire out from the tapped net to the spare and a wire
back to the load, each as long as the distance and each driven by a cell of the spare's size. The gate's
own delay belongs to the fix and is not counted. The sites are cluster centres chosen so
that every placement row lies within that distance of one, less an allowance for the cluster's own spread.

    scripts/spares.py reach                  the reach and its terms, by function
    scripts/spares.py sites DEF OUT          cluster sites over the rows of a floorplan DEF
"""
import argparse
import glob
import gzip
import os
import re
import sys

import numpy

PERIOD_PS = 709.0
BUDGET_SHARE = 0.10
INPUT_SLEW_PS = 40.0
CLUSTER_SPREAD_UM = 4.0
SAMPLE_UM = 2.0

# function, kit cell, input pins, count in a cluster
RECIPE = [
    ("inv", "INVx1_ASAP7_75t_L", ["A"], 1),
    ("inv", "INVx2_ASAP7_75t_L", ["A"], 1),
    ("nand2", "NAND2x1_ASAP7_75t_L", ["A", "B"], 1),
    ("nor2", "NOR2x1_ASAP7_75t_L", ["A", "B"], 1),
    ("aoi22", "AOI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], 1),
    ("oai22", "OAI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], 1),
    ("xor2", "XOR2x2_ASAP7_75t_L", ["A", "B"], 1),
    ("mux", "AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], 1),
    ("buf", "BUFx2_ASAP7_75t_L", ["A"], 1),
    ("flop", "SDFHx1_ASAP7_75t_L", ["CLK", "D", "SE", "SI"], 2),
]
TIE_CELL = "TIELOx1_ASAP7_75t_L"
TIE_FANOUT = 10


def platform_dir():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def tie_count():
    inputs = sum(len(pins) * count for _, _, pins, count in RECIPE)
    return -(-inputs // TIE_FANOUT)


def cluster_cells():
    return sum(count for *_, count in RECIPE) + tie_count()


def signal_wire_rc():
    """Resistance (kohm/um) and capacitance (fF/um) of the platform's signal wire estimate."""
    with open(os.path.join(platform_dir(), "setRC.tcl")) as handle:
        for line in handle:
            match = re.match(r"\s*set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    sys.exit("spares: no signal wire estimate in the platform's setRC.tcl")


def liberty_text(cell):
    group = "SEQ" if cell.startswith(("SDF", "DFF")) else None
    pattern = os.path.join(platform_dir(), "lib", "NLDM", "asap7sc7p5t_*_LVT_SS_nldm_*")
    for path in sorted(glob.glob(pattern)):
        if group and "_SEQ_" not in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = text.find(f"cell ({cell})")
        if start >= 0:
            end = text.find("\n  cell (", start + 1)
            return text[start:end if end > 0 else len(text)]
    sys.exit(f"spares: {cell} is not in the slow Liberty")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


def tables(cell_text, kind):
    """Every (slews, loads, values) table of one kind (cell_rise, cell_fall) in a cell."""
    found = []
    for match in re.finditer(kind + r" \(\w+\) \{(.*?)\}", cell_text, re.S):
        body = match.group(1)
        slews = numbers(re.search(r'index_1 \("([^"]*)"\)', body).group(1))
        loads = numbers(re.search(r'index_2 \("([^"]*)"\)', body).group(1))
        values = numbers(re.search(r"values \((.*?)\);", body, re.S).group(1).replace("\\", ""))
        found.append((slews, loads, numpy.array(values).reshape(len(slews), len(loads))))
    return found


def interpolate(table, slew, load):
    slews, loads, values = table
    by_load = [numpy.interp(load, loads, row) for row in values]
    return float(numpy.interp(slew, slews, by_load))


def input_capacitance(cell_text, pin):
    match = re.search(r"pin \(" + pin + r"\)\s*\{[^}]*?capacitance : ([\d.]+)", cell_text, re.S)
    return float(match.group(1)) if match else 1.0


def worst_delay(cell_text, load):
    delays = [interpolate(table, INPUT_SLEW_PS, load)
              for kind in ("cell_rise", "cell_fall") for table in tables(cell_text, kind)]
    if not delays:
        sys.exit("spares: a spare cell has no delay tables")
    return max(delays)


def detour_ps(cell_text, receiver, length, wire_r, wire_c):
    """The delay that a wire of the length on each side of the spare adds."""
    wire_cap = wire_c * length
    elmore = wire_r * length * (wire_cap / 2 + receiver)
    drive = worst_delay(cell_text, wire_cap + receiver) - worst_delay(cell_text, receiver)
    return 2 * (drive + elmore)


def reach_by_function():
    wire_r, wire_c = signal_wire_rc()
    budget = PERIOD_PS * BUDGET_SHARE
    result = []
    for function, cell, pins, _ in RECIPE:
        if function == "flop":
            continue
        text = liberty_text(cell)
        receiver = input_capacitance(text, pins[0])
        low, high = 0.0, 500.0
        for _ in range(60):
            middle = (low + high) / 2
            if detour_ps(text, receiver, middle, wire_r, wire_c) <= budget:
                low = middle
            else:
                high = middle
        result.append((function, cell, low, worst_delay(text, receiver)))
    return result


def reach_um():
    """The reach of the function whose farthest-reaching size reaches least, rounded down to a micron."""
    farthest = {}
    for function, _, reach, _ in reach_by_function():
        farthest[function] = max(reach, farthest.get(function, 0.0))
    return float(int(min(farthest.values())))


def read_rows(path):
    units, rows = 1000, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
            if match:
                x, y, count, step = (int(value) for value in match.groups())
                rows.append((x / units, (x + count * step) / units, y / units))
            if line.startswith("COMPONENTS"):
                break
    if not rows:
        sys.exit(f"spares: {path} has no rows")
    return rows


def row_samples(rows):
    heights = sorted({y for *_, y in rows})
    step = max(1, int(round(SAMPLE_UM / (heights[1] - heights[0])))) if len(heights) > 1 else 1
    kept = set(heights[::step]) | {heights[-1]}
    points = []
    for x0, x1, y in rows:
        if y not in kept:
            continue
        count = max(1, int((x1 - x0) // SAMPLE_UM))
        points.extend((x0 + (i + 0.5) * (x1 - x0) / count, y) for i in range(count))
    return numpy.array(sorted(set(points)))


def coverage(centres, samples, radius):
    return (numpy.abs(centres[:, None, 0] - samples[None, :, 0])
            + numpy.abs(centres[:, None, 1] - samples[None, :, 1])) <= radius


def lattice_sites(samples, radius, offset):
    """Centres of the diamonds that tile the plane, moved onto the nearest row sample, then thinned."""
    low = samples.min(axis=0) - radius
    high = samples.max(axis=0) + radius
    points = []
    for j in range(int((high[1] - low[1]) / radius) + 2):
        for i in range(int((high[0] - low[0]) / (2 * radius)) + 2):
            points.append((low[0] + offset[0] + radius * (2 * i + j % 2), low[1] + offset[1] + radius * j))
    points = numpy.array(points)
    distance = (numpy.abs(points[:, None, 0] - samples[None, :, 0])
                + numpy.abs(points[:, None, 1] - samples[None, :, 1]))
    near = distance.min(axis=1) <= radius
    centres = numpy.unique(samples[distance[near].argmin(axis=1)], axis=0)
    covers = coverage(centres, samples, radius)

    # drop centres that others cover, then fill what is left open
    keep = numpy.ones(len(centres), bool)
    for index in numpy.argsort(covers.sum(axis=1)):
        others = covers[keep & (numpy.arange(len(centres)) != index)].sum(axis=0)
        if (others[covers[index]] > 0).all():
            keep[index] = False
    centres = centres[keep]
    open_samples = ~coverage(centres, samples, radius).any(axis=0)
    added = []
    while open_samples.any():
        candidates = samples[open_samples]
        gain = (coverage(candidates, samples, radius) & open_samples).sum(axis=1)
        best = candidates[int(numpy.argmax(gain))]
        added.append(best)
        open_samples &= ~coverage(best[None, :], samples, radius)[0]
    return numpy.vstack([centres] + [numpy.array(added)] if added else [centres])


def choose_sites(rows, reach):
    """The smallest cover of the row samples over a few placements of the lattice."""
    samples = row_samples(rows)
    radius = reach - CLUSTER_SPREAD_UM
    best = None
    steps = 4
    for a in range(steps):
        for b in range(steps):
            sites = lattice_sites(samples, radius, (2 * radius * a / steps, radius * b / steps))
            if best is None or len(sites) < len(best):
                best = sites
    return sorted((tuple(site) for site in best), key=lambda site: (-site[1], site[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("reach")
    sites = commands.add_parser("sites")
    sites.add_argument("floorplan_def")
    sites.add_argument("output")
    args = parser.parse_args()

    if args.command == "reach":
        wire_r, wire_c = signal_wire_rc()
        print(f"budget {PERIOD_PS * BUDGET_SHARE:.1f} ps at SS, wire {wire_r * 1000:.1f} ohm/um "
              f"{wire_c:.3f} fF/um, input slew {INPUT_SLEW_PS:.0f} ps")
        for function, cell, reach, own in reach_by_function():
            print(f"{function:6} {cell:22} own delay {own:5.1f} ps  reach {reach:5.1f} um")
        print(f"reach {reach_um():.0f} um; cluster of {cluster_cells()} cells with {tie_count()} ties "
              f"(fanout at most {TIE_FANOUT})")
        return

    reach = reach_um()
    chosen = choose_sites(read_rows(args.floorplan_def), reach)
    with open(args.output, "w") as handle:
        handle.write(f"# generated by scripts/spares.py from {args.floorplan_def}: reach {reach:.0f} um\n")
        for function, cell, pins, count in RECIPE:
            handle.write(f"recipe {function} {cell} {count} {' '.join(pins)}\n")
        handle.write(f"ties {TIE_CELL} {TIE_FANOUT}\n")
        for index, (x, y) in enumerate(chosen):
            handle.write(f"site {index} {x:.3f} {y:.3f}\n")
    print(f"spares: {len(chosen)} clusters for a reach of {reach:.0f} um, "
          f"{len(chosen) * cluster_cells()} cells with ties")


if __name__ == "__main__":
    main()
