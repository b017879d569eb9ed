#!/usr/bin/env python3
"""GDS layers that differ between two layouts, the masks that a change needs

Usage: python3 scripts/gds_layer_diff.py BEFORE_GDS AFTER_GDS [TOP]

Each layer and datatype of the top cell is compared as a merged region, the cells flattened, and the
area of the difference is given. It fails when a layout cannot be read or has no top cell.
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    before_path, after_path = sys.argv[1:3]
    top_name = sys.argv[3] if len(sys.argv) == 4 else "beamformer"
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(top_name):
            sys.exit(f"GDS LAYERS FAIL: {path} has no cell {top_name}")
        layouts.append(layout)
        print(f"gds layers: read {path}", flush=True)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = []
    print(f"{'layer':>8} {'before um2':>14} {'after um2':>14} {'differs um2':>12}")
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.cell(top_name)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index)))
        dbu = layouts[0].dbu
        before, after = (region.merged() for region in regions)
        difference = before ^ after
        area = difference.area() * dbu * dbu
        print(f"{layer:>5}/{datatype:<2} {before.area() * dbu * dbu:>14.1f} {after.area() * dbu * dbu:>14.1f} "
              f"{area:>12.3f}", flush=True)
        if not difference.is_empty():
            changed.append(f"{layer}/{datatype}")
    print(f"GDS LAYERS: {len(changed)} of {len(keys)} layers differ: {', '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
