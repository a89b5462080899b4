#!/usr/bin/env python3
# ==============================================================================
# ir_report.py  Hand-off static IR report of one level
# ==============================================================================

import argparse
import csv
import hashlib
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ESTIMATE = "[est]"


class Unreadable(Exception):
    pass


def finite(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unreadable(f"{where} is not a number ({value!r})")
    return float(value)


def read_log(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    figures = {}
    for name, key in (("Total power", "power_w"), ("Supply voltage", "supply_v"),
                      ("Worstcase IR drop", "worst_v")):
        match = re.search(rf"^{name}\s*:\s*(\S+)\s*(W|V)\s*$", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no '{name}' line")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise Unreadable(f"{path}: '{name}' is not a number")
    return figures


def worst_point(path, rail, supply, blocks):
    """The pins with the largest drop on one rail, of any instance and of the
    level's own cells, and the number of pins"""
    worst = None
    own = None
    count = 0
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            if next(reader, None) != COLUMNS:
                raise Unreadable(f"{path}: the header is not {','.join(COLUMNS)}")
            for row in reader:
                if len(row) != len(COLUMNS):
                    raise Unreadable(f"{path}: line {reader.line_num} has {len(row)} fields")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    raise Unreadable(f"{path}: line {reader.line_num} is not numeric")
                if not all(math.isfinite(value) for value in (x, y, volts)) or not row[0] or not row[2]:
                    raise Unreadable(f"{path}: line {reader.line_num} is incomplete")
                if len(row[5].split(".")[-1]) < 6:
                    raise Unreadable(f"{path}: line {reader.line_num} has a cut voltage ({row[5]})")
                drop = supply - volts if rail != "VSS" else volts
                count += 1
                point = {"drop_v": drop, "instance": row[0], "terminal": row[1], "layer": row[2], "x": x, "y": y}
                if worst is None or drop > worst["drop_v"]:
                    worst = point
                if row[0] not in blocks and (own is None or drop > own["drop_v"]):
                    own = point
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if worst is None or own is None:
        raise Unreadable(f"{path}: no pin")
    worst["own"] = own
    return worst, count


def read_run(folder, level, blocks=()):
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
        figures = report["figures"]
        run = {"folder": str(folder), "verdict": report["verdict"], "version": report["version"],
               "inputs": report["inputs"], "name": report["name"],
               "drop_pct": finite(figures["ir_drop_pct"], "ir_drop_pct"),
               "drop_mv": finite(figures["ir_drop_mv"], "ir_drop_mv"),
               "power_mw": finite(figures["power_mw"], "power_mw"),
               "macro_mw": finite(figures["macro_power_mw"], "macro_power_mw"),
               "start_ns": finite(figures["bench_power_start_ns"], "bench_power_start_ns"),
               "end_ns": finite(figures["bench_power_end_ns"], "bench_power_end_ns")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{folder / 'report.json'}: {error!r}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        raise Unreadable(f"{folder / 'report.json'}: no ir check")
    run["ir_status"] = checks["ir"].get("status")
    run["failed"] = sorted(name for name, check in checks.items() if check.get("status") == "fail")
    if run["name"] != level:
        raise Unreadable(f"{folder}: a run of {run['name']}, not of {level}")

    logs = {rail: read_log(folder / "ir" / f"{rail}.log") for rail in RAILS}
    supply = logs["VDD"]["supply_v"]
    if supply <= 0:
        raise Unreadable(f"{folder}: supply of {supply} V")
    run["supply_v"] = supply
    run["rails"] = {}
    for rail in RAILS:
        worst, count = worst_point(folder / "ir" / f"{rail}.voltage.csv", rail, supply, blocks)
        # The pin file must give the drop that the solver's log reports.
        logged = logs[rail]["worst_v"]
        if abs(worst["drop_v"] - logged) > 0.006 * logged + 2e-6:
            raise Unreadable(f"{folder}/ir/{rail}.voltage.csv: worst drop {1e3 * worst['drop_v']:.3f} mV, "
                             f"its log has {1e3 * logged:.3f} mV")
        worst["pins"] = count
        worst["power_w"] = logs[rail]["power_w"]
        run["rails"][rail] = worst
    largest = max(run["rails"][rail]["drop_v"] for rail in RAILS)
    if abs(1e3 * largest - run["drop_mv"]) > 0.002:
        raise Unreadable(f"{folder}: worst drop {1e3 * largest:.3f} mV in the pin files, "
                         f"{run['drop_mv']:.3f} mV in report.json")
    return run


def layout_of(run, stage):
    """The DEF of the stage that the run read, checked against the one in the build. A run
    with a frozen check also reads the layout that it compares against, which can be a
    stage of the same name in an earlier release's build, so the level's own folder
    decides."""
    own = Path("build", run["name"], f"{stage}.def")
    defs = [path for path in run["inputs"] if Path(path) == own]
    if len(defs) != 1:
        raise Unreadable(f"{run['folder']}: {len(defs)} DEF inputs of stage {stage} in report.json")
    path = defs[0]
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if digest.hexdigest() != run["inputs"][path]:
        raise Unreadable(f"{path} has changed since the sign-off run in {run['folder']}: run it again")
    return path, digest.hexdigest()


def macro_counts(path, cells):
    counts = {cell: 0 for cell in cells}
    in_components = False
    try:
        with open(path, errors="replace") as file:
            for line in file:
                if line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components:
                    fields = line.split()
                    if len(fields) >= 3 and fields[0] == "-" and fields[2] in counts:
                        counts[fields[2]] += 1
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    return counts


def read_limits(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
        share = finite(limits["limits"]["ir_drop_pct"], f"{path} ir_drop_pct")
        added = {cell: finite(value, f"{path} macro_mw.{cell}")
                 for cell, value in limits["power"]["macro_mw"].items()}
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error!r}")
    return share, added


def read_bumps(path, width, height):
    try:
        text = Path(path).read_text()
        sources = tomllib.loads(text)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error!r}")
    match = re.search(r"(\d+) bumps of ([\d.]+) um on a ([\d.]+) um grid centred on\s*\n#\s*the die of "
                      r"([\d.]+) x ([\d.]+) um", text)
    if not match:
        raise Unreadable(f"{path}: no bump size, pitch and die in its header")
    count, size, pitch, die_width, die_height = (float(value) for value in match.groups())
    if abs(die_width - width) > 0.001 or abs(die_height - height) > 0.001:
        raise Unreadable(f"{path}: die of {die_width} x {die_height} um, the sign-off run's is {width} x {height}")

    # The grid as the power grid script lays it: centred on the die, VDD
    # where the column and row indices add up to an even number
    half = size / 2
    columns = int(math.floor((width - size) / pitch)) + 1
    rows = int(math.floor((height - size) / pitch)) + 1
    first_x = (width - (columns - 1) * pitch) / 2
    first_y = (height - (rows - 1) * pitch) / 2
    if columns * rows != count:
        raise Unreadable(f"{path}: {count:.0f} bumps in its header, {columns} x {rows} on the die")
    bumps = []
    for row in range(rows):
        for column in range(columns):
            bumps.append({"column": column, "row": row, "x": first_x + column * pitch, "y": first_y + row * pitch,
                          "net": "VDD" if (column + row) % 2 == 0 else "VSS", "feeds": 0})
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise Unreadable(f"{path}: no sources of {rail}")
        for point in points:
            if len(point) != 3 or point[0] != "M9":
                raise Unreadable(f"{path}: {rail} source {point} is not an M9 point")
            owner = [bump for bump in bumps
                     if abs(point[1] - bump["x"]) < half and abs(point[2] - bump["y"]) <= half]
            if len(owner) != 1 or owner[0]["net"] != rail:
                raise Unreadable(f"{path}: {rail} source at ({point[1]}, {point[2]}) lies on no {rail} bump")
            owner[0]["feeds"] += 1
    return {"size": size, "pitch": pitch, "columns": columns, "rows": rows, "bumps": bumps}


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"no commit: {error}")
    return head + (" with uncommitted changes" if changes else "")


def describe(run):
    failed = f", failed: {', '.join(run['failed'])}" if run["failed"] else ""
    return f"signoff {run['version']}, {run['verdict']}{failed}, ir check {run['ir_status']}"


def pct(drop_v, supply):
    return 100 * drop_v / supply


def verdict(value, limit):
    return "PASS" if value <= limit else "MISS"


def rail_table(run, scale, share):
    supply = run["supply_v"]
    lines = [f"  {'Rail':6s}{'Drop':>10s}{'Drop':>9s}{'x1.25':>9s}{'Share':>8s}  {'Place (x, y um)':20s}Instance, terminal, layer",
             f"  {'':6s}{'(mV)':>10s}{'(%)':>9s}{'(%)':>9s}{'(%)':>8s}"]
    for rail in RAILS:
        worst = run["rails"][rail]
        drop = worst["drop_v"]
        place = f"({worst['x']:.3f}, {worst['y']:.3f})"
        lines.append(f"  {rail:6s}{1e3 * drop:10.3f}{pct(drop, supply):9.3f}{scale * pct(drop, supply):9.3f}"
                     f"{share:8.2f}  {place:20s}{worst['instance']}, {worst['terminal']}, {worst['layer']}"
                     f"  {verdict(pct(drop, supply), share)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off static IR report of one level")
    parser.add_argument("--level", required=True, choices=("mle_lane", "mle_top"))
    parser.add_argument("--run", required=True, help="the level's sign-off folder")
    parser.add_argument("--limits", required=True, help="the level's sign-off limits")
    parser.add_argument("--lanes", default="", help="lane instances, for the top")
    parser.add_argument("--lane-run", help="the lane's sign-off folder, for the top")
    parser.add_argument("--lane-limits", help="the lane's sign-off limits, for the top")
    parser.add_argument("--bumps", help="bump feed points, for the top")
    parser.add_argument("--scale", type=float, required=True, help="full-load factor of the limit")
    parser.add_argument("--limit-pct", type=float, required=True, help="rail limit at that factor")
    parser.add_argument("--stage", required=True, help="the final layout stage that sign-off judged")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.level == "mle_top" and not (args.lane_run and args.lane_limits and args.bumps):
            raise Unreadable("the top needs --lane-run, --lane-limits and --bumps")
        run = read_run(args.run, args.level, args.lanes.split())
        layout, digest = layout_of(run, args.stage)
        share, added = read_limits(args.limits)
        counts = macro_counts(layout, added)
        if sum(counts.values()) == 0:
            raise Unreadable(f"{layout}: no SRAM of {', '.join(added)}")
        lane = None
        if args.level == "mle_top":
            lane = read_run(args.lane_run, "mle_lane")
            lane_layout, lane_digest = layout_of(lane, args.stage)
            lane_share, lane_added = read_limits(args.lane_limits)
            lane_counts = macro_counts(lane_layout, lane_added)
            with open(Path(args.run) / "report.json") as file:
                figures = json.load(file)["figures"]
            bumps = read_bumps(args.bumps, finite(figures.get("die_width_um"), "die_width_um"),
                               finite(figures.get("die_height_um"), "die_height_um"))
        head = commit()
    except Unreadable as error:
        print(f"MISS  {args.level} IR report: {error}")
        return 1

    supply = run["supply_v"]
    rule = "=" * 78
    lines = [rule, f"{Path(args.out).name}  Static IR drop of {args.level} at SS", rule, ""]
    lines += [f"Generated by scripts/ir_report.py (make reports) at commit {head}.", ""]

    lines += ["Estimates", "---------", ""]
    sram_lines = [f"{counts[cell]} x {cell} at {added[cell]:.1f} mW" for cell in added if counts[cell]]
    lines += [f"  The SRAM power in every figure below is an estimate {ESTIMATE}. The IR run",
              "  counts each SRAM at its Liberty power (a typical-only view of the kit's",
              "  abstract macro, at the bench's activity) plus a fixed figure for an",
              "  access every cycle: " + ", ".join(sram_lines) + f" {ESTIMATE}."]
    if lane:
        lane_sram = [f"{lane_counts[cell]} x {cell} at {lane_added[cell]:.1f} mW"
                     for cell in lane_added if lane_counts[cell]]
        lines += ["  Each lane instance counts at its own sign-off run's power, which holds",
                  "  " + ", ".join(lane_sram) + f" {ESTIMATE}."]
    lines.append("")

    lines += ["Inputs", "------", ""]
    lines.append(f"  {'sign-off run':22s}{run['folder']} ({describe(run)})")
    lines.append(f"  {'layout':22s}{layout} (sha256 {digest[:16]})")
    for rail in RAILS:
        lines.append(f"  {rail + ' pins':22s}{run['folder']}/ir/{rail}.voltage.csv, "
                     f"{run['rails'][rail]['pins']} pins, with {rail}.log")
    lines.append(f"  {'figures':22s}{run['folder']}/report.json (ir_drop_pct, ir_drop_mv, power_mw)")
    lines.append(f"  {'limits':22s}{args.limits}")
    if lane:
        lines.append(f"  {'lane sign-off run':22s}{lane['folder']} ({describe(lane)})")
        lines.append(f"  {'lane layout':22s}{lane_layout} (sha256 {lane_digest[:16]})")
        lines.append(f"  {'lane limits':22s}{args.lane_limits}")
        lines.append(f"  {'bumps':22s}{args.bumps}")
    lines.append("")

    lines += ["Method", "------", ""]
    lines += [f"  The drops are those of the sign-off run's own static analysis, read from",
              f"  its pin voltages at SS ({supply:.2f} V). That run takes the power of the bench's",
              f"  workload run (all four lanes iterating, {run['start_ns']:.0f} to {run['end_ns']:.0f} ns):"
              f" {run['power_mw']:.3f} mW,",
              f"  of which {run['macro_mw']:.3f} mW in macros {ESTIMATE}.",
              f"  The figures at {args.scale:g} times full load are scaled, not analysed again: the",
              f"  static grid is linear, so each drop is multiplied by {args.scale:g}. The grid",
              "  analysis was not run with scaled powers."]
    if args.level == "mle_lane":
        lines += ["  The lane is fed at its own M6 supply pins, so its drop is the lane's share",
                  "  inside the block."]
    else:
        lines += ["  The top is fed at the M9 straps under each bump's pad, and its pins",
                  "  include each lane's supply pins, where the lane's own drop adds."]
    lines.append("")

    lines += ["Worst drop", "----------", ""]
    lines += [f"  Worst static drop of each rail at the workload's power, scaled to {args.scale:g} times,",
              f"  against this level's share of the limit at the workload's power.", ""]
    lines += rail_table(run, args.scale, share)
    lines.append("")
    if lane:
        lines += ["  The worst drop at a cell of the top's own, not a lane pin:", ""]
        for rail in RAILS:
            own = run["rails"][rail]["own"]
            lines.append(f"  {rail:6s}{1e3 * own['drop_v']:10.3f} mV {pct(own['drop_v'], supply):7.3f}%  "
                         f"({own['x']:.3f}, {own['y']:.3f})  {own['instance']}, {own['terminal']}, {own['layer']}")
        lines.append("")

    if lane:
        lines += ["Shares of the limit", "-------------------", ""]
        lines += [f"  The lane's drop (its own run, from its pins) and the top's (from the bumps",
                  f"  to every cell and lane pin) add. The limit is {args.limit_pct:g}% per rail at "
                  f"{args.scale:g} times full load,",
                  f"  {args.limit_pct / args.scale:g}% at the workload's power.", ""]
        lines.append(f"  {'Rail':6s}{'Lane':>9s}{'Top':>9s}{'Sum':>9s}{'x1.25':>9s}{'Limit':>9s}  Verdict")
        lines.append(f"  {'':6s}{'(%)':>9s}{'(%)':>9s}{'(%)':>9s}{'(%)':>9s}{'(%)':>9s}")
        for rail in RAILS:
            lane_pct = pct(lane["rails"][rail]["drop_v"], lane["supply_v"])
            top_pct = pct(run["rails"][rail]["drop_v"], supply)
            total = lane_pct + top_pct
            lines.append(f"  {rail:6s}{lane_pct:9.3f}{top_pct:9.3f}{total:9.3f}{args.scale * total:9.3f}"
                         f"{args.limit_pct:9.2f}  {verdict(args.scale * total, args.limit_pct)}")
        lines += ["", f"  Shares at the workload's power: lane {lane_share:g}%, top {share:g}%.", ""]

        lines += ["Bumps", "-----", ""]
        lines += [f"  {bumps['columns'] * bumps['rows']} bumps of {bumps['size']:g} um on a {bumps['pitch']:g} um"
                  " grid, centred on the die, VDD and VSS",
                  "  alternating. Each feeds the M9 straps of its net under its pad. The",
                  "  origin is the die's lower left corner.", ""]
        lines.append(f"  {'Bump':6s}{'Net':6s}{'x (um)':>10s}{'y (um)':>10s}{'Feed points':>13s}")
        for number, bump in enumerate(bumps["bumps"]):
            lines.append(f"  B{number:<5d}{bump['net']:6s}{bump['x']:10.3f}{bump['y']:10.3f}{bump['feeds']:13d}")
        lines += ["", "  Map, north up:", ""]
        for row in reversed(range(bumps["rows"])):
            cells = []
            for bump_number, bump in enumerate(bumps["bumps"]):
                if bump["row"] == row:
                    cells.append(f"B{bump_number:<2d} {bump['net']}")
            lines.append("    " + "   ".join(cells))
        lines.append("")
        for rail in RAILS:
            worst = run["rails"][rail]
            near = min((bump for bump in bumps["bumps"] if bump["net"] == rail),
                       key=lambda bump: math.hypot(bump["x"] - worst["x"], bump["y"] - worst["y"]))
            distance = math.hypot(near["x"] - worst["x"], near["y"] - worst["y"])
            lines.append(f"  The worst {rail} point is {distance:.1f} um from the nearest {rail} bump, "
                         f"B{bumps['bumps'].index(near)}.")
        lines.append("")

    Path(args.out).write_text("\n".join(lines))
    worst = max(pct(run["rails"][rail]["drop_v"], supply) for rail in RAILS)
    print(f"INFO  {args.out}: worst rail {worst:.3f}% at the workload's power, "
          f"{args.scale * worst:.3f}% at {args.scale:g} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
