#!/usr/bin/env python3
# =============================================================================
# eco_report.py  Cells, nets and timing of an ECO against its base
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    components = {}
    routes = {}
    section = None
    item = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if text.startswith("- ") and item:
                raise SystemExit(f"{path}: unterminated item before: {text[:80]}")
            item.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(item)
            item = []
            name = joined.split()[1]
            if section == "components":
                fields = joined.split()
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", joined)
                if not match:
                    raise SystemExit(f"{path}: component without a place: {joined[:80]}")
                components[name] = (fields[2], match.group(2), match.group(3), match.group(4))
            else:
                head, _, route = joined.partition("+ ROUTED")
                pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head.split("+ USE")[0]))
                segments = defaultdict(set)
                for part in re.split(r"\bNEW\b", route):
                    words = part.split()
                    if words:
                        segments[words[0]].add(" ".join(words))
                routes[name] = (pins, segments)
    if not components or not routes:
        raise SystemExit(f"{path}: no COMPONENTS or NETS section")
    return components, routes


def filler(master):
    return master.startswith("FILLER")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--timing", nargs=2, required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    base_cells, base_nets = read_def(args.base)
    eco_cells, eco_nets = read_def(args.eco)

    # Cells
    added = [n for n in eco_cells if n not in base_cells and not filler(eco_cells[n][0])]
    removed = [n for n in base_cells if n not in eco_cells and not filler(base_cells[n][0])]
    kept = [n for n in eco_cells if n in base_cells and not filler(base_cells[n][0])]
    resized = [n for n in kept if eco_cells[n][0] != base_cells[n][0]]
    moved = [n for n in kept if eco_cells[n][1:] != base_cells[n][1:]]
    base_fill = {(n,) + base_cells[n] for n in base_cells if filler(base_cells[n][0])}
    eco_fill = {(n,) + eco_cells[n] for n in eco_cells if filler(eco_cells[n][0])}
    fill_removed = base_fill - eco_fill
    fill_added = eco_fill - base_fill

    # Nets
    rerouted = []
    reconnected = []
    layers = defaultdict(int)
    for name in sorted(set(base_nets) | set(eco_nets)):
        before = base_nets.get(name, ([], {}))
        after = eco_nets.get(name, ([], {}))
        if before[0] != after[0]:
            reconnected.append(name)
        if before[1] != after[1]:
            rerouted.append(name)
            for layer in set(before[1]) | set(after[1]):
                if before[1].get(layer) != after[1].get(layer):
                    layers[layer] += 1

    # Timing
    timing = {}
    for path in args.timing:
        with open(path) as stream:
            header = stream.readline().split()
            if header != ["stage", "scene", "setup_ps", "hold_ps"]:
                raise SystemExit(f"{path}: unexpected header {header}")
            for line in stream:
                stage, scene, setup, hold = line.split()
                timing[(stage, scene)] = (float(setup), float(hold))
    stages = sorted({stage for stage, _ in timing})
    scenes = sorted({scene for _, scene in timing})
    if len(stages) != 2 or any((stage, scene) not in timing for stage in stages for scene in scenes):
        raise SystemExit("timing files do not cover the same scenes for two stages")

    with open(args.log) as stream:
        log = stream.read()
    if "[ERROR" in log:
        raise SystemExit(f"{args.log} holds an error")
    notes = re.findall(r"\[INFO FLW-01(?:25|26|27|28)\] (.*)", log)

    print(f"ECO of {args.level}: {args.eco} against {args.base}")
    print()
    print(f"cells added       {len(added):6d}  {' '.join(sorted(added))}")
    print(f"cells removed     {len(removed):6d}  {' '.join(sorted(removed))}")
    print(f"cells resized     {len(resized):6d}  {' '.join(sorted(resized))}")
    print(f"cells moved       {len(moved):6d}  {' '.join(sorted(moved))}")
    print(f"fill removed      {len(fill_removed):6d}  (base fill cells not in the ECO layout)")
    print(f"fill added        {len(fill_added):6d}  (fill cells new in the ECO layout)")
    print(f"nets reconnected  {len(reconnected):6d}  {' '.join(reconnected)}")
    print(f"nets rerouted     {len(rerouted):6d}")
    print("layers touched    " + ", ".join(f"{layer} ({count} nets)" for layer, count in sorted(layers.items())))
    print()
    for note in notes:
        print(note)
    print()
    print(f"{'scene':10s} {'setup before':>13s} {'setup after':>12s} {'hold before':>12s} {'hold after':>11s}  (ps)")
    for scene in scenes:
        before = timing[(stages[0], scene)]
        after = timing[(stages[1], scene)]
        print(f"{scene:10s} {before[0]:13.2f} {after[0]:12.2f} {before[1]:12.2f} {after[1]:11.2f}")
    if any(timing[(stages[1], scene)][0] < 0 or timing[(stages[1], scene)][1] < 0 for scene in scenes):
        print("FAIL  the ECO layout misses timing")
        sys.exit(1)


if __name__ == "__main__":
    main()
