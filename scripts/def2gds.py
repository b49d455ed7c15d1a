#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts, in KLayout."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

EMPTY_ALLOWED = re.compile(r"^fakeram7_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths count from the real folder of the DEF, links resolved, or the cells and vias are lost with
    # warnings only
    def_dir = os.path.dirname(os.path.realpath(args.def_file))
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
            os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
            os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
            os.path.join(lef_dir, "fakeram7_256x256.lef"),
            os.path.join(lef_dir, "fakeram7_128x64.lef")]
    config.lef_files = [os.path.relpath(path, def_dir) for path in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    cell_gds = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_[LS]*_220121a.gds")))
    cell_gds = [path for path in cell_gds if "_SRAM_" not in path]
    libraries = []
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"def2gds: {len(tops)} top cells after reading {args.def_file}")
    top = tops[0]

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"def2gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    layout.write(args.gds_file)
    print(f"def2gds: wrote {args.gds_file}, top cell {top.name}, {len(list(top.called_cells()))} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
