#!/usr/bin/env python3
# =============================================================================
# compare_views.py  Two releases' Liberty views of one level, side by side
# =============================================================================
"""Compare a level's Liberty timing views of two releases, for the change
note of the integration notes.

    compare_views.py OLD.lib NEW.lib

Prints the cell area, each pin whose capacitance changed, and for each arc
(pin, related pin, timing type and sense) the largest change among its
tables' first values (the smallest slew and load, where the two views'
tables may have other index points), in the file's time unit, summed up by
timing type. An arc or
pin that one file has and the other lacks is listed. Fails on a file with no
cell or no pin, or on a table that it cannot read.
"""

import re
import sys
from collections import defaultdict


def groups(text, start=0, end=None):
    """Top-level groups 'name(args) { ... }' between start and end."""
    end = len(text) if end is None else end
    found = []
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < end:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            sys.exit(f"FAIL  unbalanced group {match.group(1)}({match.group(2)})")
        found.append((match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1))
        position = index
    return found


def attribute(text, name):
    match = re.search(r"^\s*" + name + r"\s*:\s*([^;\n]+)", text, re.M)
    return match.group(1).strip().strip('"') if match else None


def own_text(text, start, end):
    """A group's text without its subgroups."""
    parts = []
    position = start
    for _, _, inner_start, inner_end in groups(text, start, end):
        head = text.rfind("\n", position, inner_start)
        parts.append(text[position:max(head, position)])
        position = inner_end + 1
    parts.append(text[position:end])
    return "".join(parts)


def read(path):
    text = open(path).read()
    cells = [g for g in groups(text, text.find("{") + 1, text.rfind("}")) if g[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"FAIL  {path}: {len(cells)} cells, not one")
    _, cell, start, end = cells[0]
    view = {"area": float(attribute(own_text(text, start, end), "area") or "nan"), "pins": {}, "arcs": {}}
    for kind, name, pin_start, pin_end in groups(text, start, end):
        if kind == "bus":
            members = [g for g in groups(text, pin_start, pin_end) if g[0] == "pin"]
        elif kind == "pin":
            members = [(kind, name, pin_start, pin_end)]
        else:
            continue
        for _, pin, body_start, body_end in members:
            own = own_text(text, body_start, body_end)
            cap = attribute(own, "capacitance")
            view["pins"][pin] = {"direction": attribute(own, "direction"), "clock": attribute(own, "clock"),
                                 "capacitance": float(cap) if cap else None}
            for group, _, arc_start, arc_end in groups(text, body_start, body_end):
                if group != "timing":
                    continue
                arc_own = own_text(text, arc_start, arc_end)
                key = (pin, attribute(arc_own, "related_pin"), attribute(arc_own, "timing_type") or "combinational",
                       attribute(arc_own, "timing_sense") or "")
                values = []
                for table, _, table_start, table_end in groups(text, arc_start, arc_end):
                    body = text[table_start:table_end]
                    match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
                    if not match:
                        sys.exit(f"FAIL  {path}: table {table} of {key} has no values")
                    numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", match.group(1))]
                    values.append((table, numbers))
                view["arcs"][key] = values
    if not view["pins"]:
        sys.exit(f"FAIL  {path}: no pins")
    return cell, view


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old_cell, old = read(sys.argv[1])
    new_cell, new = read(sys.argv[2])
    print(f"cell {old_cell} / {new_cell}: area {old['area']:.3f} -> {new['area']:.3f} um2")

    changed = []
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in old["pins"] or pin not in new["pins"]:
            print(f"pin {pin} only in the {'new' if pin in new['pins'] else 'old'} view")
            continue
        a, b = old["pins"][pin]["capacitance"], new["pins"][pin]["capacitance"]
        if a is not None and b is not None and abs(b - a) > 1e-6:
            changed.append((pin, a, b))
    for pin in sorted(new["pins"]):
        if new["pins"][pin]["clock"] == "true" and pin in old["pins"]:
            print(f"clock pin {pin}: capacitance {old['pins'][pin]['capacitance']} -> "
                  f"{new['pins'][pin]['capacitance']} fF")
    print(f"pins: {len(new['pins'])}, capacitance changed on {len(changed)}")
    for pin, a, b in sorted(changed, key=lambda item: -abs(item[2] - item[1]))[:8]:
        print(f"  {pin:<28} {a:.4f} -> {b:.4f} fF")

    by_type = defaultdict(lambda: [0, 0, 0.0, None])
    for key in sorted(set(old["arcs"]) | set(new["arcs"]), key=str):
        if key not in old["arcs"] or key not in new["arcs"]:
            print(f"arc {key} only in the {'new' if key in new['arcs'] else 'old'} view")
            continue
        largest = 0.0
        old_tables, new_tables = dict(old["arcs"][key]), dict(new["arcs"][key])
        if set(old_tables) != set(new_tables):
            print(f"arc {key}: tables {sorted(old_tables)} -> {sorted(new_tables)}")
        for table in set(old_tables) & set(new_tables):
            if not old_tables[table] or not new_tables[table]:
                sys.exit(f"FAIL  arc {key}: table {table} is empty")
            largest = max(largest, abs(new_tables[table][0] - old_tables[table][0]))
        if "clock_tree_path" in key[2] or key[2] in ("minimum_period", "min_pulse_width"):
            for table in sorted(set(old_tables) & set(new_tables)):
                print(f"clock arc {key[2]} of {key[0]} ({table}): "
                      f"{old_tables[table][0]:.3f} -> {new_tables[table][0]:.3f}")
        entry = by_type[key[2]]
        entry[0] += 1
        if largest > 1e-6:
            entry[1] += 1
        if largest >= entry[2]:
            entry[2], entry[3] = largest, key
    print("arcs by timing type: count, changed, largest change of a table's first value, on which arc")
    for kind, (count, moved, largest, key) in sorted(by_type.items()):
        where = f"{key[0]} from {key[1]}" if key else "-"
        print(f"  {kind:<22} {count:>5} {moved:>5} {largest:>9.3f}  {where}")


if __name__ == "__main__":
    main()
