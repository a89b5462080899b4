#!/usr/bin/env python3
# ==============================================================================
# power_ratios.py  Idle and quarter-load power against full load
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
LEAST_ANNOTATED = 0.95


def cell_power(report):
    groups = report["groups"]
    total = sum(groups[group]["total"] for group in CELL_GROUPS)
    return {"total": total,
            "leakage": sum(groups[group]["leakage"] for group in CELL_GROUPS),
            "clock": groups["Clock"]["total"],
            "sequential": groups["Sequential"]["total"],
            "macro": groups["Macro"]["total"]}


def main():
    parser = argparse.ArgumentParser(description="Check the power ratios of standard-cell power")
    parser.add_argument("--full", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--quarter", required=True)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--quarter-limit", type=float, required=True)
    parser.add_argument("--basis", required=True, help="what the parasitics and netlists are")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    misses = []
    figures = {}
    lines = []
    for run, path in (("full", args.full), ("idle", args.idle), ("quarter", args.quarter)):
        try:
            report = json.loads(Path(path).read_text())
            figures[run] = cell_power(report)
        except (OSError, ValueError, KeyError) as error:
            print(f"MISS  {run}: no power report ({error})")
            return 1
        share = report["annotated_pins"] / report["pins"] if report["pins"] else 0.0
        if share < LEAST_ANNOTATED:
            misses.append(f"{run}: activity on {100 * share:.1f}% of the pins, under {100 * LEAST_ANNOTATED:.0f}%")
        power = figures[run]
        lines.append(f"INFO  {run:8s} {1e3 * power['total']:8.3f} mW standard cells, "
                     f"clock network {1e3 * power['clock']:.3f} mW "
                     f"({100 * power['clock'] / power['total']:.1f}%), "
                     f"leakage {1e3 * power['leakage']:.3f} mW, SRAMs {1e3 * power['macro']:.3f} mW apart, "
                     f"activity on {100 * share:.1f}% of {report['pins']} pins")

    full = figures["full"]["total"]
    if full <= 0:
        misses.append("full load has no standard-cell power")
        full = float("nan")
    ratios = {"idle": figures["idle"]["total"] / full, "quarter": figures["quarter"]["total"] / full}
    limits = {"idle": args.idle_limit, "quarter": args.quarter_limit}
    for run in ("idle", "quarter"):
        verdict = "PASS" if ratios[run] <= limits[run] else "MISS"
        line = f"{verdict}  {run} {100 * ratios[run]:.1f}% of full load, limit {100 * limits[run]:.0f}%"
        lines.append(line)
        if verdict == "MISS":
            misses.append(line[6:])

    lines.insert(0, f"INFO  SS, {args.basis}")
    lines += [f"MISS  {miss}" for miss in misses if not miss.startswith(("idle ", "quarter "))]
    summary = {run: {key: value * 1e3 for key, value in power.items()} for run, power in figures.items()}
    summary["ratios_pct"] = {run: 100 * ratio for run, ratio in ratios.items()}
    summary["basis"] = args.basis
    Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")
    print("\n".join(lines))
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
