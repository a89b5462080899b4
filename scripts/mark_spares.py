#!/usr/bin/env python3
# ==============================================================================
# mark_spares.py  Spare clusters marked on a placement picture
# ==============================================================================

"""Draw a ring at each spare cluster's centre (the spare stage's report) on a
picture that spans the die (flow/spares_picture.tcl)."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('picture')
    parser.add_argument('report', help='4_spares.rpt of the spare stage')
    parser.add_argument('def_file', help='DEF with the die area')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    x0, y0, x1, y1 = (int(v) / units for v in re.search(
        r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups())
    size = subprocess.run(['identify', '-format', '%w %h', args.picture], capture_output=True, text=True,
                          check=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale = width / (x1 - x0)

    rows = [line.split('\t') for line in open(args.report).read().splitlines()[1:] if line.strip()]
    if not rows:
        print(f'FAIL  no cluster in {args.report}')
        return 1
    radius = max(4, round(2.0 * scale))
    draw = []
    for row in rows:
        x = (float(row[3]) - x0) * scale
        y = height - (float(row[4]) - y0) * scale
        draw.append(f'circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}')
    subprocess.run(['convert', args.picture, '-fill', 'none', '-stroke', 'red', '-strokewidth', '3',
                    '-draw', ' '.join(draw), '-resize', '800x', '-colors', '64',
                    '-define', 'png:exclude-chunks=date,time', args.out], check=True)
    print(f'{len(rows)} clusters marked on {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
