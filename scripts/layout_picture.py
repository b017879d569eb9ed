#!/usr/bin/env python3
"""Layout picture: cells coloured by unit, macros and pins, with a legend, drawn with KLayout.

Usage: python3 scripts/layout_picture.py DEF PNG [WIDTH] [--used RECORD]

With --used, the spare cells that a metal-only change's record lists as used are ringed in red.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_writer": 0x1f77b4, "u_corr": 0xff7f0e, "u_detect": 0x2ca02c, "u_cov": 0xd62728,
    "u_solver": 0x9467bd, "u_beam": 0x8c564b, "u_regs": 0xe377c2,
    "u_mbist": 0xbcbd22, "u_ring": 0x7f7f7f, "u_ref_ram": 0x7f7f7f, "u_cov_ram": 0x7f7f7f, "u_factor_ram": 0x7f7f7f,
    "spare": 0x000000,
}
LEGEND = [
    ("u_writer", "snapshot writer (u_writer)"), ("u_corr", "correlator (u_corr)"),
    ("u_detect", "detector (u_detect)"), ("u_cov", "covariance (u_cov)"), ("u_solver", "solver (u_solver)"),
    ("u_beam", "beam unit (u_beam)"), ("u_regs", "registers (u_regs)"), ("u_ring", "SRAM wrappers"),
    ("u_mbist", "memory test (u_mbist, comparators)"), ("spare", "spare cells"),
    ("other", "clock tree, scan, top"), ("macro", "SRAM macro"), ("pin", "pin"),
]
USED_COLOUR = 0xff0000
OTHER_COLOUR = 0x17becf
MACRO_COLOUR = 0xc0c0c0
SKIPPED = ("sg13g2_fill", "sg13g2_decap")


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("layout picture: FLOW_HOME is not set; set it to the flow's installation, "
                 "which holds platforms/ihp-sg13g2")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    if not os.path.isdir(os.path.join(platform, "lef")):
        sys.exit(f"layout picture: FLOW_HOME={flow_home} has no platforms/ihp-sg13g2/lef")
    return platform


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    pins = []
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text, re.S)
                if match:
                    components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                                       match.group(5)))
            else:
                place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if place:
                    pins.append((int(place.group(1)), int(place.group(2))))
            text = ""
    return units, die, components, pins


def main():
    arguments = sys.argv[1:]
    used = set()
    if "--used" in arguments:
        at = arguments.index("--used")
        if at + 1 >= len(arguments):
            sys.exit(__doc__)
        with open(arguments[at + 1]) as handle:
            used = {line.split()[1] for line in handle if line.startswith("used ")}
        if not used:
            sys.exit(f"layout picture: {arguments[at + 1]} lists no used spare cell")
        del arguments[at:at + 2]
    if len(arguments) < 2:
        sys.exit(__doc__)
    def_file, png_file = arguments[0], arguments[1]
    width = int(arguments[2]) if len(arguments) > 2 else 800

    lef_dir = os.path.join(platform_dir(), "lef")
    sizes = cell_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef")])
    print(f"reading {def_file}", flush=True)
    units, die, components, pins = read_def(def_file)
    print(f"{len(components)} components, {len(pins)} pins", flush=True)

    # One layer for each unit, one for macros and one for pins
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("beamformer")
    colours = {}
    layers = {}
    for name, colour in list(UNITS.items()) + [("other", OTHER_COLOUR), ("macro", MACRO_COLOUR), ("pin", 0xffff00)]:
        layers[name] = layout.layer(len(layers) + 1, 0)
        colours[name] = colour
    layers["die"] = layout.layer(100, 0)
    if used:
        layers["used"] = layout.layer(102, 0)
        colours["used"] = USED_COLOUR

    # Place a box for every cell, rotated sizes for the turned orientations
    for name, master, x, y, orientation in components:
        if master.startswith(SKIPPED) or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = db.Box(x, y, x + round(cell_width * units), y + round(cell_height * units))
        if not master.startswith("sg13g2_"):
            key = "macro"
        elif re.match(r"u_\w+_compare\.", name):
            key = "u_mbist"
        elif name.startswith("spare_"):
            key = "spare"
        else:
            key = next((unit for unit in UNITS if name.startswith(unit)), "other")
        top.shapes(layers[key]).insert(box)
        if name in used:
            ring = round(25 * units)
            outer = db.Box(box.left - ring, box.bottom - ring, box.right + ring, box.top + ring)
            top.shapes(layers["used"]).insert(db.Region(outer) - db.Region(outer.enlarged(-round(6 * units), -round(6 * units))))
    drawn = sum(1 for name, master, x, y, orientation in components if name in used)
    if used and drawn != len(used):
        sys.exit(f"layout picture: {len(used) - drawn} used spare cells are not in {def_file}")
    # Label each macro with its instance, the wrapper's name
    layers["text"] = layout.layer(101, 0)
    colours["text"] = 0x000000
    text_size = round(38 * units)
    for name, master, x, y, orientation in components:
        if master.startswith("sg13g2_") or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        label = db.Text(name.split(".")[0].split("/")[0], db.Trans(db.Point(x + round(20 * units),
                                                                             y + round(cell_height * units / 2))))
        label.size = text_size
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(label)

    # Draw the legend in rows below the die, a swatch and a name for each colour
    columns = 3
    column_width = (die[2] - die[0]) // columns
    row_height = round(90 * units)
    swatch = round(50 * units)
    legend = LEGEND + ([("used", "spare cells used by the metal-only change")] if used else [])
    for index, (key, title) in enumerate(legend):
        left = die[0] + (index % columns) * column_width
        bottom = die[1] - (index // columns + 1) * row_height - round(40 * units)
        top.shapes(layers[key]).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
        text = db.Text(title,
                       db.Trans(db.Point(left + swatch + round(25 * units), bottom + swatch // 2)))
        text.size = text_size
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)
    scale = db.Text(f"die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um",
                    db.Trans(db.Point(die[0], die[3] + round(50 * units))))
    scale.size = text_size
    scale.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(scale)

    half = round(8 * units)
    for x, y in pins:
        top.shapes(layers["pin"]).insert(db.Box(x - half, y - half, x + half, y + half))
    top.shapes(layers["die"]).insert(db.Box(*die))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "1")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        colour = 0x000000 if key == "die" else colours[key]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if key == "die" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    extent = top.bbox()
    height = round(width * extent.height() / extent.width())
    view.save_image(png_file, width, height)
    print(f"wrote {png_file}, {os.path.getsize(png_file) // 1024} KB")


if __name__ == "__main__":
    main()
