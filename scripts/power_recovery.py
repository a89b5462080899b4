#!/usr/bin/env python3
# ==============================================================================
# power_recovery.py  SRAM clocks, power and hold buffers by run
# ==============================================================================
#
# power_recovery.py --srams 19 --run NAME POWER_JSON PROBE_LOG [--run ...]
#                   --hold LEVEL NETLIST LOG [LOG ...] [--hold ...] --basis TEXT --out FILE
#
# The power JSON is the flat power run of one bench run's window, and the
# probe log the same bench run with the SRAM clock probe counting within that
# window. The hold buffers are the ones named hold* in each level's final
# netlist, classed by the FLW-0111 lines of its layout logs.

import argparse
import json
import re
import sys
from pathlib import Path

PROBE = re.compile(r"^SRAM_CLOCK (\S+) edges (\d+) accesses (\d+) extra (\d+) missing (\d+) unknown (\d+) ")
HOLD_LINE = re.compile(r"\[INFO FLW-0111\] (\S+): (\d+) hold buffers feed (\S+) ends")
HOLD_CELL = re.compile(r"^\s*\S+\s+\\?hold\d+\s*\(", re.M)
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def sram_name(text):
    """An SRAM's wrapper path below the DUT, from a probe or a power report."""
    name = text.replace("\\", "").replace("/", ".").removesuffix(".u_clock_probe").removesuffix(".u_ram")
    marker = ".dut."
    return name[name.index(marker) + len(marker):] if marker in name else name


def read_probe(run, path, misses):
    lines = {}
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        misses.append(f"{run}: {path}: {error.strerror}")
        return lines
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        misses.append(f"{run}: {path}: the bench did not pass")
    for raw in text.splitlines():
        if not raw.startswith("SRAM_CLOCK"):
            continue
        match = PROBE.match(raw)
        if not match:
            misses.append(f"{run}: {path}: unreadable line '{raw}'")
            continue
        lines[sram_name(match.group(1))] = {"edges": int(match.group(2)), "accesses": int(match.group(3))}
    return lines


def read_power(run, path, misses):
    try:
        report = json.loads(Path(path).read_text())
        groups = report["groups"]
        block = {
            "cells_mw": 1e3 * sum(groups[group]["total"] for group in CELL_GROUPS),
            "clock_mw": 1e3 * groups["Clock"]["total"],
            "cell_leakage_mw": 1e3 * sum(groups[group]["leakage"] for group in CELL_GROUPS),
            "srams_mw": 1e3 * groups["Macro"]["total"],
            "srams_internal_mw": 1e3 * groups["Macro"]["internal"],
            "srams_leakage_mw": 1e3 * groups["Macro"]["leakage"],
        }
        srams = {sram_name(macro["instance"]): {kind: 1e3 * macro[kind]
                                                 for kind in ("internal", "switching", "leakage", "total")}
                 for macro in report["macros"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        misses.append(f"{run}: {path}: no power report ({error})")
        return {}, {}
    return block, srams


def read_hold(level, netlist, logs, misses):
    classes = {}
    for path in logs:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            misses.append(f"{level}: {path}: {error.strerror}")
            continue
        for stage, count, kind in HOLD_LINE.findall(text):
            classes.setdefault(kind, {}).setdefault(stage, 0)
            classes[kind][stage] += int(count)
    if not classes:
        misses.append(f"{level}: no FLW-0111 line in {' '.join(logs) or 'no log'}")
    try:
        cells = len(HOLD_CELL.findall(Path(netlist).read_text()))
    except OSError as error:
        misses.append(f"{level}: {netlist}: {error.strerror}")
        cells = None
    return {"classes": classes, "netlist_cells": cells,
            "classed": sum(sum(stages.values()) for stages in classes.values())}


def main():
    parser = argparse.ArgumentParser(description="SRAM clock edges, SRAM and cell power, and hold buffers")
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "POWER", "PROBE"))
    parser.add_argument("--hold", nargs="+", action="append", default=[], metavar="LEVEL NETLIST LOG")
    parser.add_argument("--basis", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    misses = []
    summary = {"basis": args.basis, "runs": {}, "hold": {}}
    for run, power_path, probe_path in args.run:
        block, power = read_power(run, power_path, misses)
        clocks = read_probe(run, probe_path, misses)
        for side, names in (("power report", power), ("probe log", clocks)):
            if len(names) != args.srams:
                misses.append(f"{run}: {len(names)} SRAMs in the {side}, not {args.srams}")
        srams = {}
        for name in sorted(set(power) | set(clocks)):
            if name not in power or name not in clocks:
                misses.append(f"{run}: {name} is missing from the {'power report' if name not in power else 'probe log'}")
                continue
            srams[name] = {**clocks[name], **power[name]}
        summary["runs"][run] = {"block": block, "srams": srams}

        print(f"INFO  {run}: SRAM clock edges and Liberty power in the power window (mW)")
        print(f"      {'SRAM':<24} {'edges':>7} {'accesses':>8} {'internal':>9} {'switching':>9} {'leakage':>8}")
        for name, sram in srams.items():
            print(f"      {name:<24} {sram['edges']:>7} {sram['accesses']:>8} {sram['internal']:>9.3f} "
                  f"{sram['switching']:>9.3f} {sram['leakage']:>8.4f}")
        if block:
            print(f"INFO  {run}: standard cells {block['cells_mw']:.3f} mW (clock network {block['clock_mw']:.3f}, "
                  f"leakage {block['cell_leakage_mw']:.3f}), SRAMs {block['srams_mw']:.3f} mW "
                  f"(internal {block['srams_internal_mw']:.3f}, leakage {block['srams_leakage_mw']:.3f})")

    for entry in args.hold:
        if len(entry) < 2:
            misses.append(f"--hold {' '.join(entry)}: a level and its netlist are needed")
            continue
        level, netlist, logs = entry[0], entry[1], entry[2:]
        hold = read_hold(level, netlist, logs, misses)
        summary["hold"][level] = hold
        for kind, stages in sorted(hold["classes"].items()):
            print(f"INFO  {level}: hold buffers feeding {kind} ends: "
                  + ", ".join(f"{count} at {stage}" for stage, count in sorted(stages.items())))
        print(f"INFO  {level}: {hold['classed']} hold buffers classed, {hold['netlist_cells']} in the final netlist")

    summary["misses"] = misses
    Path(args.out).write_text(json.dumps(summary, indent=2) + "\n")
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print(f"FAIL  SRAM clock and power figures: {len(misses)} misses")
        return 1
    print(f"PASS  SRAM clock and power figures of {len(args.run)} runs ({args.basis})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
