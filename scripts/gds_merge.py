#!/usr/bin/env python3
# GDS merge
import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_merge.py LAYOUT.def OUT.gds")
    def_file, gds_file = sys.argv[1:3]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    refs = os.path.join(kit, "libs.ref")
    sram = "RM_IHPSG13_1P_256x32_c2_bm_bist"

    # Read the routed DEF with the kit's LEF views and layer map
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    config.lef_files = [
        os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"),
        os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(refs, "sg13g2_sram", "lef", sram + ".lef"),
    ]
    config.macro_layout_files = [
        os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        os.path.join(refs, "sg13g2_sram", "gds", sram + ".gds"),
    ]
    config.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"Reading {def_file}")
    layout.read(def_file, options)

    # Check that every placed cell came with its layout
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"expected one top cell, found {len(top)}")
    empty = []
    for cell in top[0].each_child_cell():
        child = layout.cell(cell)
        if child.is_empty():
            empty.append(child.name)
    if empty:
        sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:20])}")

    print(f"Writing {gds_file} with top cell {top[0].name}")
    layout.write(gds_file)


if __name__ == "__main__":
    main()
