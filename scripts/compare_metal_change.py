#!/usr/bin/env python3
"""Metal-only change against the released layout

Usage: python3 scripts/compare_metal_change.py RELEASED_DEF CHANGED_DEF CHANGE_RECORD

Both DEFs must be equal but for the nets that the change record lists as touched: every other section
line for line, every other net with the same pins and wires, and via definitions only added.
"""

import re
import sys


def read_def(path):
    """Sections of a DEF, with the nets' and vias' entries by name."""
    sections = {}
    entries = {"NETS": {}, "VIAS": {}}
    order = []
    current = None
    entry_name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+)\b", line)
            if current is None and match and match.group(1) in (
                    "VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS"):
                current = match.group(1)
                order.append(current)
                sections[current] = []
                continue
            if current is not None and line.startswith("END " + current):
                current = None
                entry_name = None
                continue
            if current in entries:
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    entry_name = start.group(1)
                    entries[current][entry_name] = []
                if entry_name is None:
                    raise SystemExit(f"METAL CHANGE FAIL: {path}: line outside an entry in {current}: {line.strip()}")
                entries[current][entry_name].append(line)
            elif current is not None:
                sections[current].append(line)
            else:
                sections.setdefault("HEADER", []).append(line)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in order:
            raise SystemExit(f"METAL CHANGE FAIL: {path} has no {name} section")
    return sections, entries


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    released_path, changed_path, record_path = sys.argv[1:]
    touched = set()
    with open(record_path) as handle:
        for line in handle:
            match = re.match(r"^touched (\S+) ", line)
            if match:
                touched.add(match.group(1))
    if not touched:
        raise SystemExit(f"METAL CHANGE FAIL: {record_path} lists no touched net")

    print(f"metal change: {changed_path} against {released_path}, {len(touched)} touched nets")
    released, released_entries = read_def(released_path)
    changed, changed_entries = read_def(changed_path)
    failures = []

    # Every section but the nets and vias, line for line
    for name in sorted(set(released) | set(changed)):
        before = released.get(name, [])
        after = changed.get(name, [])
        if name == "HEADER":
            before = [line for line in before if not line.startswith("#")]
            after = [line for line in after if not line.startswith("#")]
        if before != after:
            count = sum(1 for a, b in zip(before, after) if a != b) + abs(len(before) - len(after))
            failures.append(f"section {name} differs in {count} lines")
        else:
            print(f"  {name:12s} equal, {len(after)} lines")

    # Vias: the released definitions kept, new ones allowed
    vias_before = released_entries["VIAS"]
    vias_after = changed_entries["VIAS"]
    for name, lines in vias_before.items():
        if vias_after.get(name) != lines:
            failures.append(f"via definition {name} changed or removed")
    added_vias = sorted(set(vias_after) - set(vias_before))
    print(f"  VIAS         {len(vias_before)} released definitions kept, {len(added_vias)} added")

    # Nets: every net that is not touched keeps its pins and wires
    nets_before = released_entries["NETS"]
    nets_after = changed_entries["NETS"]
    changed_nets = []
    for name in sorted(set(nets_before) | set(nets_after)):
        if name in touched:
            continue
        if name not in nets_after:
            failures.append(f"net {name} removed")
        elif name not in nets_before:
            failures.append(f"net {name} added but not listed as touched")
        elif nets_before[name] != nets_after[name]:
            changed_nets.append(name)
    for name in changed_nets:
        failures.append(f"net {name} changed but is not touched")
    missing = sorted(name for name in touched if name not in nets_after)
    for name in missing:
        failures.append(f"touched net {name} is not in the changed DEF")
    rerouted = sum(1 for name in touched if nets_before.get(name) != nets_after.get(name))
    print(f"  NETS         {len(nets_after)} nets, {len(nets_after) - len(touched)} equal, "
          f"{rerouted} of the {len(touched)} touched nets differ")

    if failures:
        for failure in failures[:20]:
            print(f"METAL CHANGE FAIL: {failure}")
        if len(failures) > 20:
            print(f"METAL CHANGE FAIL: {len(failures) - 20} more")
        sys.exit(1)
    print("METAL CHANGE PASS: only the touched nets differ")


if __name__ == "__main__":
    main()
