#!/usr/bin/env python3
"""Area and power of the routed block by unit and sub-block."""

import collections
import csv
import functools
import re
import sys

sys.setrecursionlimit(200000)

# Sub-blocks of the four large units, by register group
SUB_BLOCKS = [
    ("u_beam", r"^u_combiner\.product_|^u_demod\.(rotated|difference)", "multipliers"),
    ("u_beam", r"^u_combiner\.weight_", "weights"),
    ("u_beam", r"^(u_combiner|u_demod)\.|^pipe_", "operand and pipeline registers"),
    ("u_beam", r"^u_output\.skid", "skid queue"),
    ("u_beam", r"^u_slots\.", "slots"),
    ("u_solver", r"^(lower|unknown|reciprocal|post_shift)\[", "L, unknowns and reciprocal store"),
    ("u_solver", r"^(prod|shadow)_", "multipliers"),
    ("u_solver", r"^(acc[01]|merged)_", "accumulators"),
    ("u_solver", r"^(remainder|root|quotient|delta)\[", "square root and divider"),
    ("u_solver", r"^(op|base|newest|step|p[012]|q|m|l[23])_", "operand and pipeline registers"),
    ("u_corr", r"^u_delay\.", "accumulator delay line and lane adders"),
    ("u_corr", r"^u_metrics\.", "energy and metrics"),
    ("u_corr", r"^reference\[", "reference slots"),
    ("u_corr", r"^(op|ring)_", "operand and pipeline registers"),
    ("u_cov", r"^prod", "multipliers"),
    ("u_cov", r"\.u_acc\.", "accumulators"),
    ("u_cov", r"^(snapshot|taps|hold[01]_|zn_|wide_)", "operand and pipeline registers"),
    ("u_cov", r"^ram_wdata", "RAM write register"),
    ("u_detect", r"^queue_entry", "queue"),
    ("u_detect", r"^recent", "metric history"),
]
LARGE = ("u_beam", "u_solver", "u_corr", "u_cov")


def read_liberty(path):
    """Output pins and area of each cell."""
    outputs = collections.defaultdict(set)
    areas = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\((\w+)\)", line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*pin\s*\((\w+)\)", line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
            if re.match(r'\s*direction\s*:\s*"?output', line) and cell and pin:
                outputs[cell].add(pin)
    return outputs, areas


def read_netlist(path):
    """Cells with their pin nets."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (cell, pins)
    return cells


def is_register(cell):
    return cell.startswith(("sg13g2_sdf", "sg13g2_dfr", "sg13g2_dll")) or "lgcp" in cell


def register_group(name):
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def place(group):
    """Unit and sub-block of a register group."""
    unit = group.split(".")[0] if group.startswith("u_") else "top"
    rest = group[len(unit) + 1:]
    if "gate" in rest and "u_cell" in rest:
        return unit, "clock gates"
    for owner, pattern, label in SUB_BLOCKS:
        if owner == unit and re.search(pattern, rest):
            return unit, label
    return unit, "control"


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: area_power_table.py NETLIST INSTANCES_TSV OUT_CSV LIBERTY...")
    netlist, power_table, out_path = sys.argv[1:4]
    print("area and power: reading", netlist)
    outputs = collections.defaultdict(set)
    areas = {}
    for liberty in sys.argv[4:]:
        cell_outputs, cell_areas = read_liberty(liberty)
        outputs.update(cell_outputs)
        areas.update(cell_areas)
    cells = read_netlist(netlist)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in outputs[cell] and not cell.startswith("RM_"):
                loads[net].append(name)

    # Share of each cell's fan-out cone by register group
    @functools.lru_cache(maxsize=None)
    def reach(name):
        cell, pins = cells[name]
        counts = collections.Counter()
        for pin in outputs[cell]:
            for load in loads.get(pins.get(pin, ""), []):
                if is_register(cells[load][0]):
                    counts[register_group(load)] += 1
                else:
                    for group, weight in reach(load):
                        counts[group] += weight
        total = sum(counts.values())
        return tuple((group, weight / total) for group, weight in counts.items()) if total else ()

    rows = collections.defaultdict(lambda: collections.Counter())
    missing = 0
    with open(power_table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name, cell = row["instance"], row["cell"]
            area = areas.get(cell, 0.0)
            power = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
            if cell.startswith("RM_"):
                key = ("macros", "SRAM macros")
                rows[key]["area"] += area
                rows[key]["internal"] += power[0]
                rows[key]["switching"] += power[1] + power[2]
                continue
            if "fill" in cell or "decap" in cell or "tap" in cell.lower():
                continue
            if name not in cells:
                missing += 1
                continue
            clock = name.startswith(("clkbuf", "clkload", "clkinv")) or "lgcp" in cell
            if is_register(cell) and "lgcp" not in cell:
                shares = ((register_group(name), 1.0),)
            elif "lgcp" in cell:
                shares = ((register_group(name), 1.0),)
            else:
                shares = reach(name) or (("top.unread", 1.0),)
            for group, weight in shares:
                key = place(group)
                figures = rows[key]
                figures["area"] += area * weight
                if clock:
                    figures["clock"] += sum(power) * weight
                else:
                    figures["internal"] += power[0] * weight
                    figures["switching"] += (power[1] + power[2]) * weight
                if is_register(cell) and "lgcp" not in cell:
                    figures["flops"] += 1
                    figures["cells"] += 1
                else:
                    figures["cells"] += weight
    if missing:
        sys.exit(f"AREA POWER FAIL: {missing} cells of the power table are not in the netlist")

    with open(out_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "sub-block", "cells", "flops", "area_um2", "internal_mw", "switching_mw", "clock_mw", "total_mw"])
        units = collections.defaultdict(lambda: collections.Counter())
        for (unit, block), figures in rows.items():
            units[unit].update(figures)
        order = sorted(units, key=lambda unit: -units[unit]["area"])
        grand = collections.Counter()
        for unit in order:
            blocks = [key for key in rows if key[0] == unit]
            if unit in LARGE:
                for key in sorted(blocks, key=lambda key: -rows[key]["area"]):
                    writer.writerow(line(unit, key[1], rows[key]))
            writer.writerow(line(unit, "all", units[unit]))
            grand.update(units[unit])
        writer.writerow(line("block", "all", grand))
    write_table(out_path, netlist, power_table)
    total = grand["internal"] + grand["switching"] + grand["clock"]
    print(f"AREA POWER: {grand['area']:.0f} um2 with macros, {total:.2f} mW, table {out_path}")


def write_table(csv_path, netlist, power_table):
    """The same figures as a reStructuredText table beside the CSV file."""
    with open(csv_path) as handle:
        rows = list(csv.reader(handle))
    rst_path = csv_path.rsplit(".", 1)[0] + ".rst"
    with open(rst_path, "w") as handle:
        handle.write(".. Generated by scripts/area_power_table.py from\n")
        handle.write(f".. {netlist} and {power_table}\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        header = ["Unit", "Sub-block", "Cells", "Flops", "Area (um2)", "Internal (mW)", "Switching and leakage (mW)", "Clock (mW)", "Total (mW)"]
        for row in [header] + rows[1:]:
            cells = [f"``{row[0]}``" if row[0].startswith("u_") else row[0]] + row[1:]
            if cells[1] == "all":
                cells[1] = "whole unit" if row[0] not in ("block", "macros") else ""
            handle.write("   * - " + cells[0] + "\n")
            for cell in cells[1:]:
                handle.write("     - " + str(cell) + "\n")


def line(unit, block, figures):
    total = figures["internal"] + figures["switching"] + figures["clock"]
    return [unit, block, round(figures["cells"]), int(figures["flops"]), round(figures["area"]),
            f"{figures['internal']:.2f}", f"{figures['switching']:.2f}", f"{figures['clock']:.2f}", f"{total:.2f}"]


if __name__ == "__main__":
    main()
