#!/usr/bin/env python3
"""Cell area by unit and sub-block."""

import collections
import csv
import re
import sys
import threading

# Cells that the layout flow adds, by name
REPAIR = re.compile(r"^(rebuffer|fanout|hold|split|input|output|load_slew|max_cap|wire|gate_clone|ANTENNA)_?\d")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv|cts)")
SCAN = re.compile(r"^scan_")
SPARE = re.compile(r"^spare_")
CLOCK_GATE = re.compile(r"(^|\.)u_\w*gate\d*$")
COMPARATOR = re.compile(r"^u_\w+_compare$")
SRAM_WRAPPER = re.compile(r"^u_(ring\d|cov_ram|factor_ram|ref_ram)$")

# Sub-blocks of the larger units by register group, first match wins; clock gates come first
SUB_BLOCKS = {
    "u_solver": [
        (r"^lower\[\]\[\]$", "L store: lower flops"),
        (r"^lower_entry\[\]\.", "L store: clock gates"),
        (CLOCK_GATE.pattern, "clock gates"),
        (r"^(unknown|reciprocal|post_shift)\[", "unknowns and reciprocals"),
        (r"^(prod|shadow)_", "multipliers"),
        (r"^(acc[01]|merged)_", "accumulators"),
        (r"^(remainder|root|quotient|delta|escale|fscale)", "square root and divider"),
        (r"^(op_|base_|newest_|step_|q_|p[012]_|m_|l[023]_|issue_p)", "operand and pipeline registers"),
    ],
    "u_cov": [
        (CLOCK_GATE.pattern, "clock gates"),
        (r"^(prod|wide_)", "multipliers"),
        (r"\.u_acc\.|^hold[01]_", "accumulators"),
        (r"^(a[012]_|b[012]_|tap$|taps|snapshot|q_prev|zn_|ram_wdata|op_|mul_|comb_|tag[12]_)", "operand and pipeline registers"),
    ],
    "u_beam": [
        (CLOCK_GATE.pattern, "clock gates"),
        (r"^u_demod\.(rotated|difference)_?", "multipliers"),
        (r"^u_combiner\.sum_", "accumulators"),
        (r"^u_combiner\.(weight_|lane\[\]\.w_)", "weight registers"),
        (r"^u_output\.skid", "queue"),
        (r"^(u_combiner|u_demod|u_output)\.|^(pipe_|read_|issue_)", "operand and pipeline registers"),
    ],
    "u_corr": [
        (CLOCK_GATE.pattern, "clock gates"),
        (r"^u_delay\.ring", "accumulators"),
        (r"^u_metrics\.", "energy and metrics"),
        (r"^reference\[\]", "reference slots"),
        (r"^(op_|ring_cur|ring_next|row_)", "operand and pipeline registers"),
    ],
    "u_detect": [
        (CLOCK_GATE.pattern, "clock gates"),
        (r"^queue_entry\[\]", "queue"),
        (r"^(recent|rising|nonzero)[01]", "metric history"),
    ],
}
SUB_BLOCKS = {unit: [(re.compile(pattern), label) for pattern, label in rules] for unit, rules in SUB_BLOCKS.items()}

# Logic whose fan-in holds one bit of a register array and otherwise only select registers (at most
# SELECT_FLOPS flops a group) is that array's read multiplexer
READ_MULTIPLEXERS = [
    ("u_solver", "lower[][]", "L store: read multiplexers"),
    ("u_solver", "unknown[][]", "unknowns and reciprocals"),
    ("u_detect", "queue_entry[].fields[]", "queue"),
    ("u_beam", "u_output.skid[][]", "queue"),
]
SELECT_FLOPS = 8

# Accumulators fed by products that no register holds: logic without the accumulator in its fan-in
# is the multiplier
PRODUCT_ACCUMULATORS = {("u_beam", "accumulators"), ("u_corr", "accumulators")}

LARGE = ("u_corr", "u_solver", "u_beam", "u_cov", "u_detect")
REPAIR_LABEL = "repair and hold buffers"
REPAIR_ELSEWHERE = "repair and hold buffers of the other units and ports"

# Planned removals: the cells that go when these register groups go
REMOVALS = [
    ("L store (lower, its gates and read multiplexers)", r"^u_solver\.(lower\[\]\[\]|lower_entry\[\]\.)",
     "L store: read multiplexers"),
    ("covariance multiplier 2 (a2, b2, prod2 and the third accumulators)",
     r"^u_cov\.(a2_|b2_|prod2_|pair\[\]\.third\.)", None),
    ("detector metric history (recent, rising, nonzero)", r"^u_detect\.(recent|rising|nonzero)[01]", None),
]


def read_cells(path):
    cells = {}
    output_ports = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if fields[2] == "OUTPUT":
                    output_ports.add(fields[3])
                continue
            _, name, master, kind, area = fields[:5]
            pins = []
            for entry in (fields[5].split(" ") if len(fields) > 5 and fields[5] else []):
                direction, rest = entry.split(":", 1)
                pin, net = rest.split("=", 1)
                pins.append((direction, pin, net))
            cells[name.replace("\\", "")] = (master, kind, float(area), pins)
    return cells, output_ports


def register_group(name):
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\.u_cell$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def last_index(name):
    found = re.findall(r"\[(\d+)\]", re.sub(r"\$.*", "", name))
    return int(found[-1]) if found else 0


def unit_of(name):
    match = re.match(r"^(u_\w+?)\.", name)
    return match.group(1) if match else None


def origin(name):
    if REPAIR.match(name):
        return "repair"
    if CLOCK_TREE.match(name):
        return "clock"
    if SCAN.match(name):
        return "scan"
    if SPARE.match(name):
        return "spare"
    return "design"


def place(group):
    """Unit and sub-block of a register group."""
    unit = unit_of(group)
    if unit is None:
        return "top", "top-level logic"
    rest = group[len(unit) + 1:]
    for pattern, label in SUB_BLOCKS.get(unit, []):
        if pattern.search(rest):
            return unit, label
    return unit, "other logic"


def table_unit(unit):
    """Row of the unit table for a unit name."""
    if unit in (None, "top"):
        return "top-level logic and resets"
    if COMPARATOR.match(unit):
        return "memory comparators (six)"
    if SRAM_WRAPPER.match(unit):
        return "SRAM wrappers (read registers, ties)"
    if unit in ("u_core_reset", "u_reg_reset"):
        return "top-level logic and resets"
    return unit


def analyse(cells, output_ports):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, kind, area, pins) in cells.items():
        for direction, pin, net in pins:
            if direction == "o":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, direction))

    groups = {}
    group_flops = collections.Counter()
    for name, (master, kind, area, pins) in cells.items():
        has_inputs = any(direction == "i" for direction, _, _ in pins)
        if kind in ("sequential", "block") or (kind == "logic" and not has_inputs and origin(name) == "design"):
            groups[name] = register_group(name)
            if kind == "sequential" and not CLOCK_GATE.search(groups[name]):
                group_flops[groups[name]] += 1
    group_ids = {group: index for index, group in enumerate(sorted(set(groups.values())) + ["port"])}
    group_names = {index: group for group, index in group_ids.items()}

    def is_logic(name):
        master, kind, area, pins = cells[name]
        return kind == "logic" and name not in groups and origin(name) != "clock"

    # Fan-out: share of the register and macro pins (not clock pins) that a net reaches
    reach_memo = {}

    def reach_net(net):
        counts = collections.Counter()
        for load, direction in loads.get(net, []):
            if direction == "c":
                continue
            if load in groups:
                counts[groups[load]] += 1
            elif is_logic(load):
                for group, weight in reach(load).items():
                    counts[group] += weight
        if net in output_ports:
            counts["port"] += 1
        return counts

    def reach(name):
        if name in reach_memo:
            return reach_memo[name]
        counts = collections.Counter()
        for direction, pin, net in cells[name][3]:
            if direction == "o":
                counts.update(reach_net(net))
        total = sum(counts.values())
        result = {group: weight / total for group, weight in counts.items()} if total else {}
        reach_memo[name] = result
        return result

    # Fan-in: register groups behind a cell, and the bits of each tracked array
    support_memo = {}

    def support(name):
        if name in support_memo:
            return support_memo[name]
        members = set()
        bits = [0] * len(READ_MULTIPLEXERS)
        for direction, pin, net in cells[name][3]:
            if direction != "i":
                continue
            driver = drivers.get(net)
            if driver is None:
                members.add(group_ids["port"])
                continue
            source = driver[0]
            if source in groups:
                group = groups[source]
                members.add(group_ids[group])
                for position, (owner, array, _) in enumerate(READ_MULTIPLEXERS):
                    if group == f"{owner}.{array}":
                        bits[position] |= 1 << last_index(source)
            elif is_logic(source):
                inner, inner_bits = support(source)
                members |= inner
                bits = [mine | theirs for mine, theirs in zip(bits, inner_bits)]
        result = (frozenset(members), tuple(bits))
        support_memo[name] = result
        return result

    def read_multiplexer(name):
        members, bits = support(name)
        unit = unit_of(name)
        for position, (owner, array, label) in enumerate(READ_MULTIPLEXERS):
            if unit not in (None, owner) or bin(bits[position]).count("1") != 1:
                continue
            others = [group_names[member] for member in members if group_names[member] != f"{owner}.{array}"]
            if all(group_flops[group] <= SELECT_FLOPS and group != "port" for group in others):
                return label
        return None

    # The select logic that feeds nothing but a read multiplexer belongs to it
    mux_memo = {}

    def mux_label(name):
        if name in mux_memo:
            return mux_memo[name]
        mux_memo[name] = None
        label = read_multiplexer(name)
        if label is None:
            found = set()
            for direction, pin, net in cells[name][3]:
                if direction != "o":
                    continue
                for load, load_direction in loads.get(net, []):
                    found.add(mux_label(load) if is_logic(load) else None)
                if net in output_ports:
                    found.add(None)
            if len(found) == 1:
                label = found.pop()
        mux_memo[name] = label
        return label

    # Clock tree: register groups at the clock pins below a clock buffer
    sinks_memo = {}

    def clock_sinks(name):
        if name in sinks_memo:
            return sinks_memo[name]
        found = set()
        for direction, pin, net in cells[name][3]:
            if direction != "o":
                continue
            for load, load_direction in loads.get(net, []):
                if load in groups:
                    found.add(groups[load])
                elif origin(load) == "clock":
                    found |= clock_sinks(load)
        sinks_memo[name] = found
        return found

    rows = collections.defaultdict(collections.Counter)

    def add(unit, block, area, flops=0, cells_count=1.0):
        rows[(table_unit(unit), block)]["area"] += area
        rows[(table_unit(unit), block)]["flops"] += flops
        rows[(table_unit(unit), block)]["cells"] += cells_count

    removal_patterns = [(label, re.compile(pattern), mux) for label, pattern, mux in REMOVALS]
    removals = collections.defaultdict(collections.Counter)

    print(f"area table: {len(cells)} cells, {len(group_ids)} register groups")
    for name, (master, kind, area, pins) in cells.items():
        if kind == "block":
            continue
        kind_of = origin(name)
        if name in groups:
            unit, block = place(groups[name])
            flop = kind == "sequential" and not CLOCK_GATE.search(groups[name])
            if kind_of == "spare":
                add("spare cells", "", area, flop)
            elif kind_of == "scan":
                add("scan enable tree and scan ports", "", area)
            elif table_unit(unit) in LARGE:
                add(unit, block, area, flop)
            else:
                add(unit, "", area, flop)
            for label, pattern, _ in removal_patterns:
                if pattern.search(groups[name]):
                    removals[label]["registers and gates"] += area
            continue
        if kind_of == "clock":
            add("clock tree", "", area)
            sinks = clock_sinks(name)
            for label, pattern, _ in removal_patterns:
                if sinks and all(pattern.search(group) for group in sinks):
                    removals[label]["clock tree"] += area
            continue
        if kind_of == "spare":
            add("spare cells", "", area)
            continue
        if kind_of == "scan":
            add("scan enable tree and scan ports", "", area)
            continue

        if not any(direction == "o" for direction, _, _ in pins):
            shares = reach_net(pins[0][2]) if pins else {}
            total = sum(shares.values())
            shares = {group: weight / total for group, weight in shares.items()} if total else {}
        else:
            shares = reach(name)

        # Share of the cell that ends in each planned removal alone
        for label, pattern, mux in removal_patterns:
            if shares and all(pattern.search(group) for group in shares):
                removals[label]["repair buffers" if kind_of == "repair" else "logic in front"] += area

        unit = unit_of(name)
        label = mux_label(name)
        if label:
            for removal, pattern, mux in removal_patterns:
                if mux == label:
                    removals[removal]["read multiplexers"] += area
        if kind_of == "repair":
            if not shares:
                add(REPAIR_ELSEWHERE, "", area)
            for group, weight in shares.items():
                group_unit = unit_of(group) if group != "port" else None
                if table_unit(group_unit) in LARGE:
                    add(group_unit, REPAIR_LABEL, area * weight, cells_count=weight)
                else:
                    add(REPAIR_ELSEWHERE, "", area * weight, cells_count=weight)
            continue

        if unit is None:
            units = {unit_of(group) for group in shares if group != "port"}
            unit = units.pop() if len(units) == 1 else None
        if table_unit(unit) not in LARGE:
            add(unit, "", area)
            continue
        if label:
            add(unit, label, area)
            continue
        inside = {group: weight for group, weight in shares.items() if unit_of(group) == unit}
        outside = 1.0 - sum(inside.values())
        if outside > 1e-9:
            add(unit, "other logic", area * outside, cells_count=outside)
        members = support(name)[0]
        for group, weight in inside.items():
            block = place(group)[1]
            if (unit, block) in PRODUCT_ACCUMULATORS and group_ids[group] not in members:
                block = "multipliers"
            add(unit, block, area * weight, cells_count=weight)
    return rows, removals


def write_outputs(rows, removals, cells_path, rst_path, source):
    units = collections.defaultdict(collections.Counter)
    for (unit, block), figures in rows.items():
        units[unit].update(figures)
    total = sum(figures["area"] for figures in units.values())
    order = sorted(units, key=lambda unit: -units[unit]["area"])

    lines = []
    for unit in order:
        blocks = sorted((key for key in rows if key[0] == unit and key[1]), key=lambda key: -rows[key]["area"])
        lines.append((unit, "whole unit" if blocks else "", units[unit]))
        for key in blocks:
            lines.append(("", key[1], rows[key]))
    lines.append(("block", "", collections.Counter(area=total, flops=sum(u["flops"] for u in units.values()),
                                                   cells=sum(u["cells"] for u in units.values()))))

    csv_path = rst_path.rsplit(".", 1)[0] + ".csv"
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "sub_block", "cells", "flops", "area_um2", "share_pct"])
        for unit, block, figures in lines:
            writer.writerow([unit, block, round(figures["cells"]), int(figures["flops"]), round(figures["area"]),
                             f"{100 * figures['area'] / total:.1f}"])

    def name(text):
        return f"``{text}``" if text.startswith("u_") else text

    with open(rst_path, "w") as handle:
        handle.write(f".. Generated by scripts/area_table.py (make area-table) from {source}\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n   :widths: 24 30 10 10 14 10\n\n")
        header = ["Unit", "Sub-block", "Cells", "Flops", "Area (um2)", "Share (%)"]
        handle.write("   * - " + "\n     - ".join(header) + "\n")
        for unit, block, figures in lines:
            values = [name(unit), block, f"{round(figures['cells']):,}", f"{int(figures['flops']):,}",
                      f"{round(figures['area']):,}", f"{100 * figures['area'] / total:.1f}"]
            handle.write("   * - " + "\n     - ".join(value if value else "" for value in values) + "\n")

    for unit, block, figures in lines:
        print(f"  {unit:40s} {block:34s} {round(figures['cells']):7d} {int(figures['flops']):6d} "
              f"{figures['area']:11.0f} {100 * figures['area'] / total:5.1f}")
    for label, parts in removals.items():
        detail = ", ".join(f"{part} {area:.0f}" for part, area in parts.items())
        print(f"area table: removal of {label}: {sum(parts.values()):.0f} um2 ({detail})")
    print(f"AREA TABLE: {total:.0f} um2 of standard cells from {cells_path}, table in {rst_path} and {csv_path}")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: area_table.py CELLS_TSV OUT_RST SOURCE_LABEL")
    cells_path, rst_path, source = sys.argv[1:]
    cells, output_ports = read_cells(cells_path)
    print(f"area table: read {cells_path}")
    if not cells:
        sys.exit(f"AREA TABLE FAIL: no cells in {cells_path}")
    rows, removals = analyse(cells, output_ports)

    # Every cell must land in exactly one row
    placed = sum(figures["area"] for figures in rows.values())
    expected = sum(area for master, kind, area, pins in cells.values() if kind != "block")
    if abs(placed - expected) > 1.0:
        sys.exit(f"AREA TABLE FAIL: the rows hold {placed:.0f} um2 of {expected:.0f} um2")
    write_outputs(rows, removals, cells_path, rst_path, source)


if __name__ == "__main__":
    # Cones run deep, so the walk gets a thread with a large stack
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            outcome.append(stop.code)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else "AREA TABLE FAIL: the walk stopped")
