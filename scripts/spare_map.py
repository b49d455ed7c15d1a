#!/usr/bin/env python3
"""Draw the spare map over the block: macros, spare cells, the reach around each cluster and the metal
revision's ties.

    $PYTHON_EXE scripts/spare_map.py ROUTED_DEF SPARE_MAP_CSV OUT.png [WIDTH]
"""
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def  # noqa: E402
import spares  # noqa: E402

DBU = 1000

# layer, fill colour, frame colour, dither pattern (0 is solid)
LAYERS = [
    ("die", 0x808080, 0x808080, 0),
    ("macros", 0x606060, 0x909090, 0),
    ("reach", 0x4f8fd0, 0x4f8fd0, 0),
    ("gates", 0xf0c000, 0xf0c000, 0),
    ("flops", 0xe03030, 0xe03030, 0),
    ("ties", 0x40c040, 0x40c040, 0),
    ("revision", 0xffffff, 0xffffff, 0),
]


def macro_sizes():
    sizes = {}
    lef_dir = os.path.join(spares.platform_dir(), "lef")
    for name in ("fakeram7_256x256", "fakeram7_128x64"):
        with open(os.path.join(lef_dir, name + ".lef")) as handle:
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read())
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def box(x0, y0, x1, y1):
    return db.Box(int(x0 * DBU), int(y0 * DBU), int(x1 * DBU), int(y1 * DBU))


def main(def_path, map_path, out_path, width=1200):
    layout_def = Def(def_path)
    layout = db.Layout()
    layout.dbu = 1.0 / DBU
    top = layout.create_cell("spare_map")
    index = {name: layout.layer(number, 0, name) for number, (name, *_) in enumerate(LAYERS, start=1)}

    left, bottom, right, upper = layout_def.die
    outline = [db.Point(int(x * DBU), int(y * DBU))
               for x, y in ((left, bottom), (right, bottom), (right, upper), (left, upper), (left, bottom))]
    top.shapes(index["die"]).insert(db.Path(outline, int(0.8 * DBU)))
    sizes = macro_sizes()
    revision = 0
    for name, master, status, x, y, orient in layout_def.components:
        if master in sizes:
            w, h = sizes[master]
            top.shapes(index["macros"]).insert(box(x, y, x + w, y + h))
        elif "g_metal_rev[" in name:
            top.shapes(index["revision"]).insert(box(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
            revision += 1

    clusters = {}
    with open(map_path) as handle:
        for row in csv.DictReader(handle):
            x, y = float(row["x"]), float(row["y"])
            clusters.setdefault(row["cluster"], []).append((x, y))
            kind = "ties" if row["function"] == "tie" else "flops" if row["function"] == "flop" else "gates"
            top.shapes(index[kind]).insert(box(x - 1.2, y - 1.2, x + 1.2, y + 1.2))
    if not clusters:
        sys.exit(f"spare_map: {map_path} lists no spare cells")

    # the diamond within which a cluster's centre lies at the reach
    reach = spares.reach_um()
    for points in clusters.values():
        cx = sum(x for x, _ in points) / len(points)
        cy = sum(y for _, y in points) / len(points)
        diamond = [db.Point(int((cx + dx) * DBU), int((cy + dy) * DBU))
                   for dx, dy in ((reach, 0), (0, reach), (-reach, 0), (0, -reach), (reach, 0))]
        top.shapes(index["reach"]).insert(db.Path(diamond, int(0.3 * DBU)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    handle = view.show_layout(layout, False)
    for name, fill, frame, dither in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{name}@{handle + 1}"
        properties.source_layer_index = index[name]
        properties.source_cellview = handle
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(left - 2, bottom - 2, right + 2, upper + 2))
    height = int(width * (upper - bottom + 4) / (right - left + 4))
    view.save_image(out_path, width, height)
    print(f"spare_map: {len(clusters)} clusters and {revision} metal revision ties drawn, reach {reach:.0f} um, "
          f"{out_path}")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    main(*sys.argv[1:4], *(int(value) for value in sys.argv[4:]))
