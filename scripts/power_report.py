#!/usr/bin/env python3
# ==============================================================================
# power_report.py  Hand-off power report of one level
# ==============================================================================

import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

GROUPS = ("Clock", "Sequential", "Combinational", "Macro")
KINDS = ("internal", "switching", "leakage", "total")
RUNS = ("workload", "idle", "quarter")
RUN_TITLES = {
    "workload": "full load, all four lanes iterating",
    "idle": "idle, both clocks running and no photons",
    "quarter": "one lane busy at a quarter of the peak input",
}
ESTIMATE = "[est]"


class Unreadable(Exception):
    pass


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unreadable(f"{where} is not a number ({value!r})")
    return float(value)


def group_table(entry, where):
    if not isinstance(entry, dict):
        raise Unreadable(f"{where} is not a table of groups")
    table = {}
    for group in GROUPS:
        if group not in entry:
            raise Unreadable(f"{where} has no group {group}")
        table[group] = {kind: number(entry[group].get(kind), f"{where} {group} {kind}") for kind in KINDS}
        parts = sum(table[group][kind] for kind in KINDS[:3])
        if abs(parts - table[group]["total"]) > 1e-9 + 1e-4 * abs(table[group]["total"]):
            raise Unreadable(f"{where} {group}: internal, switching and leakage do not add up to the total")
    return table


def read_run(path, lanes, srams):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not isinstance(report, dict):
        raise Unreadable(f"{path}: not a power report")
    for key in ("activity", "annotated_pins", "pins", "groups", "partitions", "macros"):
        if key not in report:
            raise Unreadable(f"{path}: no '{key}'")
    pins = number(report["pins"], f"{path} pins")
    annotated = number(report["annotated_pins"], f"{path} annotated_pins")
    if pins <= 0 or annotated <= 0:
        raise Unreadable(f"{path}: no pin carries activity")

    design = group_table(report["groups"], f"{path} design")
    partitions = {}
    for part in lanes + ["top"]:
        if part not in report["partitions"]:
            raise Unreadable(f"{path}: no partition {part}")
        partitions[part] = group_table(report["partitions"][part], f"{path} {part}")

    # The partitions must add up to the design's own groups.
    for group in GROUPS:
        for kind in KINDS:
            whole = design[group][kind]
            parts = sum(partitions[part][group][kind] for part in partitions)
            if abs(whole - parts) > 1e-9 + 1e-3 * abs(whole):
                raise Unreadable(f"{path}: the partitions' {group} {kind} ({parts:.6e} W) differ from the "
                                 f"design's ({whole:.6e} W)")

    macros = report["macros"]
    if not isinstance(macros, list) or len(macros) != srams:
        raise Unreadable(f"{path}: {len(macros) if isinstance(macros, list) else 'no'} SRAMs, expected {srams}")
    for macro in macros:
        for key in ("instance", "cell", "partition"):
            if not isinstance(macro.get(key), str):
                raise Unreadable(f"{path}: an SRAM entry has no {key}")
        for kind in KINDS:
            number(macro.get(kind), f"{path} {macro['instance']} {kind}")

    return {"path": path, "activity": report["activity"], "pins": int(pins), "annotated": int(annotated),
            "design": design, "partitions": partitions, "macros": macros}


def cell_power(table):
    return sum(table[group]["total"] for group in GROUPS if group != "Macro")


def window(log):
    try:
        text = Path(log).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"{log}: {error}")
    figures = {}
    for name in ("power_start_ns", "power_end_ns"):
        match = re.search(rf"^FIGURE {name} (\d+)\s*$", text, re.M)
        if not match:
            raise Unreadable(f"{log}: no FIGURE {name}")
        figures[name] = int(match.group(1))
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise Unreadable(f"{log}: the bench run did not pass")
    return figures["power_start_ns"], figures["power_end_ns"]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"no commit: {error}")
    return head + (" with uncommitted changes" if changes else "")


def mw(watts):
    return f"{1e3 * watts:9.3f}"


def split_row(name, table, mark=""):
    dynamic = {group: table[group]["internal"] + table[group]["switching"] for group in ("Clock", "Sequential",
                                                                                          "Combinational")}
    leakage = sum(table[group]["leakage"] for group in ("Clock", "Sequential", "Combinational"))
    sram = table["Macro"]
    return (f"  {name:14s}{mw(dynamic['Clock'])}{mw(dynamic['Sequential'])}{mw(dynamic['Combinational'])}"
            f"{mw(leakage)}{mw(cell_power(table))}  {mw(sram['internal'])}{mw(sram['switching'])}"
            f"{mw(sram['leakage'])}{mw(sram['total'])} {ESTIMATE}{mark}")


def add_tables(tables):
    total = {group: {kind: 0.0 for kind in KINDS} for group in GROUPS}
    for table in tables:
        for group in GROUPS:
            for kind in KINDS:
                total[group][kind] += table[group][kind]
    return total


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off power report of one level")
    parser.add_argument("--level", required=True, choices=("mle_lane", "mle_top"))
    parser.add_argument("--lanes", required=True, help="lane instances of the top")
    parser.add_argument("--lane", help="lane instance that stands for the lane level")
    for run in RUNS:
        parser.add_argument(f"--{run}", required=True, help=f"power JSON of run {run}")
        parser.add_argument(f"--{run}-log", required=True, help=f"netlist bench log of run {run}")
    parser.add_argument("--summary", required=True, help="power-ratio summary")
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--quarter-limit", type=float, required=True)
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--input", action="append", default=[], metavar="NAME=PATH",
                        help="a further input to name, which must exist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lanes = args.lanes.split()
    try:
        if args.level == "mle_lane" and args.lane not in lanes:
            raise Unreadable(f"--lane {args.lane} is not one of {lanes}")
        inputs = []
        for item in args.input:
            name, _, path = item.partition("=")
            if not path or not Path(path).is_file():
                raise Unreadable(f"input {name} is missing ({path})")
            inputs.append((name, path))
        runs = {run: read_run(getattr(args, run), lanes, args.srams) for run in RUNS}
        windows = {run: window(getattr(args, f"{run}_log")) for run in RUNS}
        try:
            summary = json.loads(Path(args.summary).read_text())
            summary_pct = {run: number(summary["ratios_pct"][run], f"{args.summary} {run}")
                           for run in ("idle", "quarter")}
            summary_mw = {run: number(summary[key]["total"], f"{args.summary} {key}")
                          for run, key in (("workload", "full"), ("idle", "idle"), ("quarter", "quarter"))}
            basis = summary["basis"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Unreadable(f"{args.summary}: {error!r}")
        head = commit()
    except Unreadable as error:
        print(f"MISS  {args.level} power report: {error}")
        return 1

    # Ratios of standard-cell power, which must be those of the power-ratio check
    cells = {run: cell_power(runs[run]["design"]) for run in RUNS}
    ratios = {run: 100 * cells[run] / cells["workload"] for run in ("idle", "quarter")}
    limits = {"idle": 100 * args.idle_limit, "quarter": 100 * args.quarter_limit}
    for run in RUNS:
        if abs(1e3 * cells[run] - summary_mw[run]) > 1e-3:
            print(f"MISS  {args.level} power report: {run} standard cells {1e3 * cells[run]:.3f} mW, "
                  f"the power-ratio summary has {summary_mw[run]:.3f} mW")
            return 1
    for run in ("idle", "quarter"):
        if abs(ratios[run] - summary_pct[run]) > 0.005:
            print(f"MISS  {args.level} power report: {run} ratio {ratios[run]:.3f}%, "
                  f"the power-ratio summary has {summary_pct[run]:.3f}%")
            return 1

    lines = []
    rule = "=" * 78
    title = "lane level, one lane instance in context" if args.level == "mle_lane" else "whole block by partition"
    lines += [rule, f"{Path(args.out).name}  Power of {args.level} at SS, {title}", rule, ""]
    lines += [f"Generated by scripts/power_report.py (make reports) at commit {head}.", ""]

    lines += ["Estimates", "---------", ""]
    lines += [f"  Every SRAM line and total marked {ESTIMATE} is an estimate. The SRAMs' power",
              "  comes from the kit's abstract macro models, whose Liberty has a typical",
              "  view only, read here in the SS session at the bench's activity. The",
              "  SRAMs stay outside the standard-cell power and its ratios. The IR",
              "  analysis counts each SRAM at this power plus 2.0 mW per 256x64 and",
              "  1.2 mW per 128x64 (accessed every cycle), also estimates.", ""]

    lines += ["Inputs", "------", ""]
    for name, path in inputs:
        lines.append(f"  {name:22s}{path}")
    for run in RUNS:
        start, end = windows[run]
        share = 100 * runs[run]["annotated"] / runs[run]["pins"]
        lines.append(f"  {'power run ' + run:22s}{runs[run]['path']}")
        lines.append(f"  {'activity ' + run:22s}{runs[run]['activity']}, {start} to {end} ns, "
                     f"{share:.1f}% of {runs[run]['pins']} pins")
        lines.append(f"  {'bench log ' + run:22s}{getattr(args, run + '_log')}")
    lines.append(f"  {'power-ratio summary':22s}{args.summary}")
    lines += ["", f"  SS (0.63 V, 100 C), functional constraints, {basis}.", ""]

    header = (f"  {'':14s}{'Clock':>9s}{'Seq':>9s}{'Comb':>9s}{'Leakage':>9s}{'Cells':>9s}  "
              f"{'SRAM int':>9s}{'SRAM sw':>9s}{'SRAM lk':>9s}{'SRAM':>9s}")
    legend = ["  Power in mW. Clock, Seq and Comb are the dynamic power (internal plus",
              "  switching) of the clock network, the sequential cells and the",
              "  combinational cells. Leakage is that of all three, and Cells, the",
              "  standard-cell power, is the sum of the four."]

    if args.level == "mle_lane":
        lane = args.lane
        lines += ["Lane level", "----------", ""]
        lines += [f"  The lane is taken as instance {lane} of the top, in context: the lane's",
                  "  routed netlist and extracted parasitics, linked into the top's, with",
                  "  the activity of the top's bench. The dispatcher gives work to the",
                  "  lowest-numbered free lane, so in the quarter run this is the busy lane.",
                  "  The lane alone was not run.", ""]
        lines += legend + ["", header]
        for run in RUNS:
            lines.append(split_row(run, runs[run]["partitions"][lane]))
        lines += ["", "SRAMs of the lane", "-----------------", ""]
        lines.append(f"  {'Instance':34s}{'Cell':18s}{'workload':>10s}{'idle':>10s}{'quarter':>10s}")
        for macro in sorted(runs["workload"]["macros"], key=lambda item: item["instance"]):
            if macro["partition"] != lane:
                continue
            values = []
            for run in RUNS:
                match = [item for item in runs[run]["macros"] if item["instance"] == macro["instance"]]
                values.append(f"{1e3 * match[0]['total']:10.3f}" if match else f"{'none':>10s}")
            lines.append(f"  {macro['instance']:34s}{macro['cell']:18s}{''.join(values)} {ESTIMATE}")
        lines += ["", "  mW, total of internal, switching and leakage.", ""]
    else:
        lines += ["Block by partition", "------------------", ""]
        lines += legend + ["  Each lane instance holds the lane's own cells and SRAMs, and top holds",
                           "  every other cell of the block.", ""]
        for run in RUNS:
            start, end = windows[run]
            lines += [f"  Run {run} ({RUN_TITLES[run]}), {start} to {end} ns", "", header]
            for part in lanes + ["top"]:
                lines.append(split_row(part, runs[run]["partitions"][part]))
            lines.append(split_row(args.level, runs[run]["design"]))
            lines.append("")

        lines += ["Block by group", "--------------", ""]
        lines.append("  The groups of the whole block, as the power report gives them, in mW.")
        lines.append("")
        for run in RUNS:
            lines.append(f"  Run {run}")
            lines.append(f"    {'Group':16s}{'Internal':>10s}{'Switching':>10s}{'Leakage':>10s}{'Total':>10s}")
            for group in GROUPS:
                values = "".join(f"{1e3 * runs[run]['design'][group][kind]:10.3f}" for kind in KINDS)
                name = "SRAM" if group == "Macro" else group
                lines.append(f"    {name:16s}{values}" + (f" {ESTIMATE}" if group == "Macro" else ""))
            design = runs[run]["design"]
            lines.append(f"    {'Standard cells':16s}{'':30s}{1e3 * cell_power(design):10.3f}")
            lines.append(f"    {'Block':16s}{'':30s}{1e3 * (cell_power(design) + design['Macro']['total']):10.3f}"
                         f" {ESTIMATE}")
            lines.append("")

        lines += ["SRAMs", "-----", ""]
        lines.append(f"  {'Instance':34s}{'Cell':18s}{'workload':>10s}{'idle':>10s}{'quarter':>10s}")
        for macro in sorted(runs["workload"]["macros"], key=lambda item: item["instance"]):
            values = []
            for run in RUNS:
                match = [item for item in runs[run]["macros"] if item["instance"] == macro["instance"]]
                values.append(f"{1e3 * match[0]['total']:10.3f}" if match else f"{'none':>10s}")
            lines.append(f"  {macro['instance']:34s}{macro['cell']:18s}{''.join(values)} {ESTIMATE}")
        lines += ["", "  mW, total of internal, switching and leakage.", ""]

    lines += ["Ratios", "------", ""]
    lines += ["  Standard-cell power of the whole block against full load. These are",
              "  the figures of the power-ratio check (make power-ratios), whose summary",
              "  agrees to within 0.005 percentage points.", ""]
    lines.append(f"  {'Run':10s}{'Cells (mW)':>12s}{'Of full':>10s}{'Limit':>8s}  Verdict")
    lines.append(f"  {'workload':10s}{1e3 * cells['workload']:12.3f}{100.0:9.1f}%")
    misses = 0
    for run in ("idle", "quarter"):
        verdict = "PASS" if ratios[run] <= limits[run] else "MISS"
        misses += verdict == "MISS"
        lines.append(f"  {run:10s}{1e3 * cells[run]:12.3f}{ratios[run]:9.1f}%{limits[run]:7.0f}%  {verdict}")
    lines.append("")

    Path(args.out).write_text("\n".join(lines))
    print(f"INFO  {args.out}: idle {ratios['idle']:.1f}%, quarter {ratios['quarter']:.1f}% of full load, "
          f"{misses} of 2 over their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
