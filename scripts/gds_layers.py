#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py  Layer-by-layer comparison of two GDS files
# ==============================================================================

"""Compare a base GDS with its metal ECO, cell by cell and layer by layer.

A layer differs where any cell holds other shapes on it in the two files.
Layers up to --base-max-layer (GDS layer number) are base layers, and so is
the cells' placement: a difference in either fails the comparison. The
report lists every layer with its shape counts and whether it changed, so
that it serves as the mask change list.
"""

import argparse
import hashlib
import re
import sys

import klayout.db as kdb


def layer_names(lyp):
    names = {}
    if not lyp:
        return names
    text = open(lyp).read()
    for name, source in re.findall(r'<name>([^<]*)</name>\s*<source>(\d+/\d+)@\d+</source>', text):
        words = name.split()
        names[source] = ' '.join(words[3:]) if len(words) > 3 else name.strip()
    return names


def digest(lines):
    hasher = hashlib.sha256()
    for line in sorted(lines):
        hasher.update(line.encode())
        hasher.update(b'\n')
    return hasher.hexdigest()


def read(path, via_prefix):
    """Shapes by cell and layer, shape counts by layer, and placements by
    cell. The router's vias are cells of their own (VIA_*): their placements
    count as shapes on each layer that the via cell holds, and every other
    placement as a placement."""
    layout = kdb.Layout()
    layout.read(path)
    shapes = {}
    counts = {}
    placements = {}
    via_layers = {}
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = f'{info.layer}/{info.datatype}'
            lines = [str(shape) for shape in cell.shapes(index).each()]
            if lines:
                shapes[(cell.name, key)] = digest(lines)
                counts[key] = counts.get(key, 0) + len(lines)
                if cell.name.startswith(via_prefix):
                    via_layers.setdefault(cell.name, []).append(key)
    for cell in layout.each_cell():
        cells = []
        vias = {}
        for inst in cell.each_inst():
            child = layout.cell(inst.cell_index).name
            line = f'{child} {inst.trans} {inst.na} {inst.nb}'
            if child.startswith(via_prefix):
                vias.setdefault(child, []).append(line)
            else:
                cells.append(line)
        placements[cell.name] = digest(cells)
        for child, lines in vias.items():
            for key in via_layers.get(child, []):
                name = (cell.name, key)
                shapes[name] = digest([shapes.get(name, '')] + lines)
                counts[key] = counts.get(key, 0) + len(lines)
    return shapes, counts, placements


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('base')
    parser.add_argument('eco')
    parser.add_argument('--lyp', help='layer properties file for layer names')
    parser.add_argument('--base-max-layer', type=int, required=True)
    parser.add_argument('--via-prefix', default='VIA_')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    names = layer_names(args.lyp)
    base_shapes, base_counts, base_placements = read(args.base, args.via_prefix)
    eco_shapes, eco_counts, eco_placements = read(args.eco, args.via_prefix)

    changed_cells = {}
    for key in set(base_shapes) | set(eco_shapes):
        if base_shapes.get(key) != eco_shapes.get(key):
            changed_cells.setdefault(key[1], set()).add(key[0])

    misses = []
    rows = []
    for layer in sorted(set(base_counts) | set(eco_counts), key=lambda k: tuple(int(p) for p in k.split('/'))):
        cells = sorted(changed_cells.get(layer, ()))
        base = int(layer.split('/')[0]) <= args.base_max_layer
        status = 'changed' if cells else 'same'
        if cells and base:
            misses.append(f'base layer {layer} ({names.get(layer, "?")}) changed in {", ".join(cells[:3])}')
        rows.append(f'{layer:<8} {names.get(layer, "?"):<16} {"base" if base else "metal":<6} '
                    f'{base_counts.get(layer, 0):>9} {eco_counts.get(layer, 0):>9}  {status}'
                    + (f' ({", ".join(cells[:3])})' if cells else ''))

    moved = sorted(cell for cell in set(base_placements) | set(eco_placements)
                   if base_placements.get(cell) != eco_placements.get(cell))
    if moved:
        misses.append(f'cell placements differ in {", ".join(moved[:3])}')

    with open(args.out, 'w') as report:
        report.write(f'base {args.base}\neco  {args.eco}\n\n')
        report.write(f'{"layer":<8} {"name":<16} {"kind":<6} {"base":>9} {"eco":>9}  status\n')
        report.write('\n'.join(rows) + '\n\n')
        report.write(f'placements: {"differ in " + ", ".join(moved[:3]) if moved else "same in every cell"}\n')
        changed = [row.split()[0] for row in rows if ' changed' in row]
        report.write(f'layers changed: {" ".join(changed) if changed else "none"}\n')

    for miss in misses:
        print(f'FAIL  {miss}')
    changed = sum(1 for row in rows if ' changed' in row)
    if misses:
        return 1
    print(f'PASS  {changed} of {len(rows)} layers changed, none at or below layer {args.base_max_layer}, '
          f'placements the same ({args.out})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
