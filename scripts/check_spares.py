#!/usr/bin/env python3
"""Hold the spare clusters of a layout to the recipe, and every standard cell to the reach of one cluster."""
import argparse
import collections
import csv
import glob
import mmap
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402
from rst_table import simple_table  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(rb"-\s+(spare_\d+_low_\d+)\s")
CONNECTION = re.compile(rb"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(rb"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
BANK_NAME = re.compile(r"^g_pair\[(\d+)\]\.u_channel\.u_bank_([ab])\.u_macro$")
PHYSICAL = (b"TAPCELL", b"FILLER", b"DECAP")
KIT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
CHUNK = 8192


class CheckError(Exception):
    pass


def short(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def read_sizes():
    lef_dir = os.path.join(spares.platform_dir(), "lef")
    paths = [os.path.join(lef_dir, name) for name in KIT_LEFS]
    macro_paths = sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    sizes, macros = {}, set()
    for path in paths + macro_paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
            if path in macro_paths:
                macros.add(name)
    return sizes, macros


def section(text, name, start=0):
    head = re.compile(rb"^" + name + rb" (\d+) ;", re.M).search(text, start)
    if not head:
        raise CheckError(f"no {name.decode()} section")
    end = text.find(b"\nEND " + name, head.end())
    if end < 0:
        raise CheckError(f"{name.decode()} section has no end")
    return head.end(), end, int(head.group(1))


class Layout:
    """Components of a DEF, fill, decap and taps left out, and the nets of the spare ties."""

    def __init__(self, path):
        with open(path, "rb") as handle:
            if os.fstat(handle.fileno()).st_size == 0:
                raise CheckError(f"{path} is empty")
            with mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as text:
                self._read(text)

    def _read(self, text):
        start, end, declared = section(text, b"COMPONENTS")
        header = text[:start]
        units = re.search(rb"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
        die = re.search(rb"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
        if not units or not die:
            raise CheckError("no units or die area ahead of the components")
        self.units = int(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())

        self.components = []
        count = 0
        for statement in text[start:end].split(b";"):
            words = statement.split(None, 3)
            if not words:
                continue
            if len(words) < 3 or words[0] != b"-":
                raise CheckError(f"unparsed component: {statement.strip()[:80].decode(errors='replace')}")
            count += 1
            if words[2].startswith(PHYSICAL):
                continue
            place = PLACEMENT.search(words[3]) if len(words) > 3 else None
            name = words[1].decode().replace("\\", "")
            if not place:
                raise CheckError(f"{name} has no placement")
            x, y, orient = place.groups()
            self.components.append((name, words[2].decode(), int(x) / self.units, int(y) / self.units,
                                    orient.decode()))
        if count != declared:
            raise CheckError(f"{count} components read, the section declares {declared}")

        # tie nets, connections only
        self.tie_nets = None
        try:
            start, end, _ = section(text, b"NETS", end)
        except CheckError:
            return
        self.tie_nets = {}
        for match in TIE_NET.finditer(text, start, end):
            stop = text.find(b";", match.end(), end)
            plus = text.find(b"+", match.end(), stop)
            body = text[match.end():plus if plus >= 0 else stop]
            self.tie_nets[match.group(1).decode()] = [
                (inst.decode().replace("\\", ""), pin.decode()) for inst, pin in CONNECTION.findall(body)]


def recipe_masters():
    """Kit cell of every (function, k), ties included."""
    masters = collections.defaultdict(list)
    for function, cell, _, count in spares.RECIPE:
        masters[function] += [cell] * count
    masters["tie"] = [spares.TIE_CELL] * spares.tie_count()
    return masters


def recipe_faults(clusters):
    wanted = recipe_masters()
    faults = []
    for cluster, cells in sorted(clusters.items()):
        found = collections.Counter(function for _, function, *_ in cells)
        for function, masters in wanted.items():
            if found[function] != len(masters):
                faults.append(f"cluster {cluster} holds {found[function]} {function}, the recipe {len(masters)}")
        for name, function, k, master, *_ in cells:
            if function not in wanted:
                faults.append(f"{name}: {function} is not a function of the recipe")
            elif k < len(wanted[function]) and master != wanted[function][k]:
                faults.append(f"{name} is {master}, the recipe {wanted[function][k]}")
    numbers = sorted(clusters)
    missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    if missing:
        faults.append(f"clusters missing from 0 to {numbers[-1]}: {', '.join(map(str, missing))}")
    return faults


def nearest_clusters(cells, clusters):
    """Nearest cluster of every cell, and its distance, which is that of the cluster's farthest cell."""
    numbers = sorted(clusters)
    # The farthest Manhattan distance to a point set is set by the extremes of x + y and x - y, so four
    # numbers per cluster stand for its cells.
    extremes = []
    for number in numbers:
        points = numpy.array([(x, y) for *_, x, y in clusters[number]])
        sums, differences = points.sum(axis=1), points[:, 0] - points[:, 1]
        extremes.append((sums.min(), sums.max(), differences.min(), differences.max()))
    low_sum, high_sum, low_difference, high_difference = (numpy.array(column) for column in zip(*extremes))

    nearest = numpy.empty(len(cells), int)
    distance = numpy.empty(len(cells))
    for first in range(0, len(cells), CHUNK):
        chunk = cells[first:first + CHUNK]
        sums = (chunk[:, 0] + chunk[:, 1])[:, None]
        differences = (chunk[:, 0] - chunk[:, 1])[:, None]
        farthest = numpy.maximum.reduce([sums - low_sum, high_sum - sums,
                                         differences - low_difference, high_difference - differences])
        nearest[first:first + CHUNK] = farthest.argmin(axis=1)
        distance[first:first + CHUNK] = farthest.min(axis=1)
    return numpy.array(numbers)[nearest], distance


def regions(layout, boxes):
    """Named boxes of the logic strip, the pair channels and the gaps between neighbouring pairs."""
    pairs = collections.defaultdict(dict)
    for name, box in boxes.items():
        match = BANK_NAME.match(name)
        if match:
            pairs[int(match.group(1))][match.group(2)] = box
    left, bottom, right, top = layout.die
    pairs = {pair: banks for pair, banks in pairs.items() if set(banks) == {"a", "b"}}
    macro_top = max((box[3] for banks in pairs.values() for box in banks.values()), default=bottom)
    found = [("logic strip", (left, macro_top, right, top))]
    rows = collections.defaultdict(list)
    for pair, banks in sorted(pairs.items()):
        low = min(banks["a"][1], banks["b"][1])
        high = max(banks["a"][3], banks["b"][3])
        found.append((f"pair {pair} channel", (banks["a"][2], low, banks["b"][0], high)))
        rows[round(low, 3)].append((banks["a"][0], pair, banks, low, high))
    for row in rows.values():
        row.sort()
        for (_, pair, banks, low, high), (_, following, next_banks, _, _) in zip(row, row[1:]):
            found.append((f"gap, pairs {pair} and {following}", (banks["b"][2], low, next_banks["a"][0], high)))
    return found


def region_of(point, named):
    for label, (x0, y0, x1, y1) in named:
        if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
            return label
    return "elsewhere"


def number_ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def region_table(clusters, places, named):
    by_region = collections.defaultdict(list)
    for number, place in places.items():
        by_region[region_of(place, named)].append(number)
    labels = [label for label, _ in named] + ["elsewhere"]
    rows = []
    for label in labels:
        numbers = by_region.get(label, [])
        if not numbers and label == "elsewhere":
            continue
        rows.append([label, str(len(numbers)), number_ranges(numbers) or "none",
                     f"{sum(len(clusters[number]) for number in numbers):,}"])
    rows.append(["all", str(len(clusters)), "", f"{sum(len(cells) for cells in clusters.values()):,}"])
    return simple_table(["Region", "Clusters", "Cluster numbers", "Spare cells with ties"], rows)


def write_map(path, clusters, places, named):
    order = {function: index for index, (function, *_) in enumerate(spares.RECIPE)}
    order["tie"] = len(order)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "function", "master", "x", "y", "cluster", "region"])
        for number in sorted(clusters):
            region = region_of(places[number], named)
            for name, function, k, master, x, y in sorted(clusters[number],
                                                          key=lambda cell: (order.get(cell[1], 99), cell[2])):
                writer.writerow([name, function, master, f"{x:.3f}", f"{y:.3f}", number, region])


def check(args):
    sizes, macro_masters = read_sizes()
    layout = Layout(args.def_file)

    # centres, spares apart
    clusters = collections.defaultdict(list)
    faults = []
    boxes, cells, names = {}, [], []
    for name, master, x, y, orient in layout.components:
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        if master in macro_masters:
            boxes[name] = (x, y, x + width, y + height)
        elif name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                faults.append(f"{name} is not named spare_<cluster>_<function>_<k>")
                continue
            clusters[int(match.group(1))].append((name, match.group(2), int(match.group(3)), master) + centre)
        else:
            cells.append(centre)
            names.append(name)
    if not clusters:
        raise CheckError(f"no spares found in {args.def_file}")
    if not cells:
        raise CheckError(f"no standard cells found in {args.def_file}")
    faults += recipe_faults(clusters)

    # ties
    ties = {name for members in clusters.values() for name, function, *_ in members if function == "tie"}
    if layout.tie_nets is None:
        raise CheckError(f"no NETS section in {args.def_file}")
    if not layout.tie_nets:
        raise CheckError("no spare_*_low_* nets in NETS")
    loads = {net: sum(1 for inst, _ in pins if inst not in ties) for net, pins in layout.tie_nets.items()}
    fanout = max(loads.values())
    if fanout > spares.TIE_FANOUT:
        faults.append(f"{max(loads, key=loads.get)} has {fanout} loads, more than {spares.TIE_FANOUT}")

    # reach
    try:
        reach = spares.reach_um()
    except SystemExit as error:
        raise CheckError(f"no reach: {error.code}")
    nearest, distance = nearest_clusters(numpy.array(cells), clusters)
    worst = int(distance.argmax())
    beyond = int((distance > reach).sum())
    if beyond:
        faults.append(f"{beyond:,} standard cells lie beyond the reach of every cluster")

    places = {number: tuple(numpy.mean([(x, y) for *_, x, y in members], axis=0))
              for number, members in clusters.items()}
    named = regions(layout, boxes)
    if args.table:
        print(region_table(clusters, places, named))
    if args.map:
        write_map(args.map, clusters, places, named)

    # summary
    functions, kit_cells = collections.Counter(), collections.Counter()
    for members in clusters.values():
        for _, function, _, master, *_ in members:
            functions[function] += 1
            kit_cells[short(master)] += 1
    print(f"clusters: {len(clusters)}, recipe of {spares.cluster_cells()} cells with {spares.tie_count()} ties")
    print("spares: " + ", ".join(f"{function} {count:,}" for function, count in functions.items()
                                 if function != "tie"))
    print("kit cells: " + ", ".join(f"{cell} {count:,}" for cell, count in sorted(kit_cells.items())))
    print(f"ties: {functions['tie']:,} on {len(loads):,} nets, fanout {fanout} (limit {spares.TIE_FANOUT})")
    print(f"spare cells with ties: {sum(functions.values()):,}")
    x, y = cells[worst]
    print(f"farthest cell: {names[worst]} at ({x:.2f}, {y:.2f}) um, {distance[worst]:.1f} um from cluster "
          f"{nearest[worst]} ({region_of(places[nearest[worst]], named)}), reach {reach:.0f} um, "
          f"mean {distance.mean():.1f} um over {len(cells):,} cells, {beyond:,} beyond")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/flow/6_final.def")
    parser.add_argument("--table", action="store_true", help="print the clusters by region as a reStructuredText table")
    parser.add_argument("--map", metavar="CSV", help="write every spare cell with its centre (um), cluster and region")
    args = parser.parse_args()

    try:
        faults = check(args)
    except (OSError, ValueError, CheckError) as error:
        print(f"check_spares: {error}")
        print("FAIL")
        return 1
    for fault in faults[:20]:
        print("check_spares: " + fault)
    if len(faults) > 20:
        print(f"check_spares: {len(faults) - 20} more faults")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
