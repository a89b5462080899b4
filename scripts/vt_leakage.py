#!/usr/bin/env python3
# ==============================================================================
# vt_leakage.py  SLVT share and leakage against their limits
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path

CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of each level and the leakage of the block")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REPORT:COUNT",
                        help="a level's report and how many instances the block holds")
    parser.add_argument("--full", required=True, help="power report of the full-load run")
    parser.add_argument("--slvt-limit", type=float, required=True)
    parser.add_argument("--leakage-limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    misses = []
    block = {"R": 0, "L": 0, "SL": 0, "leakage": 0.0}
    summary = {}
    try:
        for entry in args.level:
            name, rest = entry.split("=", 1)
            path, count = rest.rsplit(":", 1)
            report = json.loads(Path(path).read_text())
            cells = report["cells"]
            total = sum(cells.values())
            if total == 0:
                raise ValueError(f"{name} has no cells")
            leakage = sum(report["groups"][group]["leakage"] for group in CELL_GROUPS)
            share = cells["SL"] / total
            for key in ("R", "L", "SL"):
                block[key] += int(count) * cells[key]
            block["leakage"] += int(count) * leakage
            verdict = "PASS" if share <= args.slvt_limit else "MISS"
            line = (f"{name} SLVT {100 * share:.1f}% of {total} cells (R {cells['R']}, L {cells['L']}, "
                    f"SL {cells['SL']}), limit {100 * args.slvt_limit:.0f}%, leakage {1e3 * leakage:.3f} mW "
                    f"at SS, from {report['database']}")
            lines.append(f"{verdict}  {line}")
            if verdict == "MISS":
                misses.append(line)
            summary[name] = {"cells": cells, "slvt_pct": 100 * share, "leakage_mw": 1e3 * leakage,
                             "instances": int(count), "database": report["database"]}
        groups = json.loads(Path(args.full).read_text())["groups"]
        full = sum(groups[group]["total"] for group in CELL_GROUPS)
    except (OSError, ValueError, KeyError) as error:
        print(f"MISS  report: {error}")
        return 1

    total = block["R"] + block["L"] + block["SL"]
    share = block["SL"] / total
    verdict = "PASS" if share <= args.slvt_limit else "MISS"
    line = f"block SLVT {100 * share:.1f}% of {total} cells, limit {100 * args.slvt_limit:.0f}%"
    lines.append(f"{verdict}  {line}")
    if verdict == "MISS":
        misses.append(line)

    ratio = block["leakage"] / full
    verdict = "PASS" if ratio <= args.leakage_limit else "MISS"
    line = (f"block leakage {1e3 * block['leakage']:.3f} mW at SS, {100 * ratio:.1f}% of full-load "
            f"standard-cell power ({1e3 * full:.3f} mW), limit {100 * args.leakage_limit:.0f}%")
    lines.append(f"{verdict}  {line}")
    if verdict == "MISS":
        misses.append(line)

    summary["block"] = {"slvt_pct": 100 * share, "leakage_mw": 1e3 * block["leakage"], "leakage_pct": 100 * ratio}
    Path(args.out).write_text(json.dumps(summary, indent=1) + "\n")
    print("\n".join(lines))
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
