#!/usr/bin/env python3
"""GDS merge

Usage: python3 flow/gds.py DEF GDS
"""

import os
import sys

import klayout.db as db

SRAMS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x64_c2_bm_bist"]
TOP = "beamformer"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_file, gds_file = sys.argv[1], sys.argv[2]

    # Take the kit's views from the flow's installation in FLOW_HOME
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("GDS merge: FLOW_HOME is not set; set it to the flow's installation, which holds platforms/ihp-sg13g2")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    if not os.path.isfile(os.path.join(platform, "sg13g2.map")):
        sys.exit(f"GDS merge: FLOW_HOME={flow_home} has no platforms/ihp-sg13g2/sg13g2.map")

    # Read the DEF with the kit's layer map. Cells become empty placeholders that the kit's
    # GDS fills below; pins go to datatype 2 with their labels on datatype 25, as LVS reads them.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [os.path.join(platform, "lef", name + ".lef")
                        for name in ["sg13g2_tech", "sg13g2_stdcell"] + SRAMS]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.produce_fills = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_via_geometry = True
    layout = db.Layout()
    print(f"reading {def_file}", flush=True)
    layout.read(def_file, options)
    top = layout.top_cell()
    if top.name != TOP:
        sys.exit(f"top cell is {top.name}, not {TOP}")
    used = {layout.cell(index).name for index in top.called_cells()}
    print(f"{len(used)} cells in use", flush=True)

    # Fill the placeholders from the kit's cell and SRAM layouts
    for gds in [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
            [os.path.join(platform, "gds", name + ".gds") for name in SRAMS]:
        print(f"merging {gds}", flush=True)
        layout.read(gds)

    # Drop the kit's cells that the design does not use, and check that none is left empty
    for cell in list(layout.top_cells()):
        if cell.name != TOP:
            cell.prune_cell()
    empty = [name for name in sorted(used) if layout.cell(name).is_empty() and not layout.cell(name).child_cells()]
    if empty:
        sys.exit(f"cells without layout: {' '.join(empty)}")

    layout.write(gds_file)
    print(f"wrote {gds_file}, {os.path.getsize(gds_file) // (1024 * 1024)} MB, "
          f"{len(list(layout.each_cell()))} cells", flush=True)


if __name__ == "__main__":
    main()
