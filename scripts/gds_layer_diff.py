#!/usr/bin/env python3
"""GDS layers that differ between two layouts, the masks that a change needs

Usage: python3 scripts/gds_layer_diff.py BEFORE_GDS AFTER_GDS [TOP]

The wires and vias of a routed layout lie in its top cell, and its cells come from the libraries. So
each layer and datatype of the top cell's own shapes is compared as a merged region, with the area of
the difference, and every other cell and the top cell's placements are compared shape by shape. Any
difference below the top cell is reported on the layer it lies on. It fails when a layout cannot be
read or has no top cell.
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

    changed = set()
    masks = set()
    dbu = layouts[0].dbu

    # Placements in the top cell. Vias are placed as cells of their own, so a placement that differs
    # is counted on the layers of its cell: a library cell or macro there would be a change of the base
    # layers.
    import collections
    placements = []
    for layout in layouts:
        top = layout.cell(top_name)
        placements.append(collections.Counter(
            (layout.cell(inst.cell_index).name, str(inst.dcplx_trans)) for inst in top.each_inst()))
    moved = (placements[0] - placements[1]) + (placements[1] - placements[0])
    moved_cells = collections.Counter(name for name, trans in moved.elements())
    for name, count in sorted(moved_cells.items()):
        layout = layouts[1] if layouts[1].has_cell(name) else layouts[0]
        cell = layout.cell(name)
        cell_layers = sorted(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                             for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty())
        print(f"placements of {name} differ: {count}, on layers {', '.join(cell_layers)}")
        changed.add(f"placements of {name} ({', '.join(cell_layers)})")
        masks.update(cell_layers)

    # Every cell below the top, shape by shape
    def cell_shapes(layout, cell):
        shapes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            items = sorted(str(shape) for shape in cell.shapes(index).each())
            if items:
                shapes[(info.layer, info.datatype)] = items
        return shapes
    names = [{cell.name for cell in layout.each_cell() if cell.name != top_name} for layout in layouts]
    for name in sorted(names[0] | names[1]):
        if name not in names[0] or name not in names[1]:
            changed.add(f"cell {name}")
            continue
        before = cell_shapes(layouts[0], layouts[0].cell(name))
        after = cell_shapes(layouts[1], layouts[1].cell(name))
        for key in set(before) | set(after):
            if before.get(key) != after.get(key):
                changed.add(f"{key[0]}/{key[1]} in cell {name}")
    print(f"cells below the top: {len(names[0])} and {len(names[1])}, "
          f"{sum(1 for item in changed if not item.startswith('placements'))} differences")

    # The top cell's own shapes, layer by layer
    print(f"{'layer':>8} {'before um2':>14} {'after um2':>14} {'differs um2':>12}")
    layers_changed = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.cell(top_name)
            regions.append(db.Region() if index is None else db.Region(top.shapes(index)))
        before, after = (region.merged() for region in regions)
        difference = before ^ after
        area = difference.area() * dbu * dbu
        if before.is_empty() and after.is_empty():
            continue
        print(f"{layer:>5}/{datatype:<2} {before.area() * dbu * dbu:>14.1f} {after.area() * dbu * dbu:>14.1f} "
              f"{area:>12.3f}", flush=True)
        if not difference.is_empty():
            layers_changed.append(f"{layer}/{datatype}")
            masks.add(f"{layer}/{datatype}")
    placed = sorted(item for item in changed if item.startswith("placements"))
    below = sorted(item for item in changed if not item.startswith("placements"))
    print(f"GDS LAYERS: top cell shapes differ on {', '.join(layers_changed) or 'no layer'}; "
          f"placements that differ: {'; '.join(placed) or 'none'}; cells below the top: {', '.join(below) or 'equal'}")
    ordered = sorted(masks, key=lambda item: tuple(int(part) for part in item.split("/")))
    print(f"GDS LAYERS: {len(ordered)} layers differ: {', '.join(ordered) or 'none'}")


if __name__ == "__main__":
    main()
