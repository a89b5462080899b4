#!/usr/bin/env python3
# ==============================================================================
# sram_clocks.py  SRAM clock check: every clock edge an access
# ==============================================================================
#
# sram_clocks.py --srams 19 --run NAME LOG [--run ...] [--never RUN=SRAM,...] --out FILE
#
# An SRAM passes a run when every rising edge at its clk pin falls in a cycle
# in which it is accessed and every access has its edge. An SRAM named with
# --never must see no edge at all in that run.

import argparse
import json
import re
import sys
from pathlib import Path

LINE = re.compile(r"^SRAM_CLOCK (\S+) edges (\d+) accesses (\d+) extra (\d+) missing (\d+) unknown (\d+) "
                  r"first_miss_ns (-?[0-9.]+)\s*$")
FIELDS = ("edges", "accesses", "extra", "missing", "unknown")


def instance_name(probe):
    """The SRAM's instance path below the bench's DUT, without the probe."""
    name = probe.replace("\\", "").removesuffix(".u_clock_probe").removesuffix(".u_ram")
    marker = ".dut."
    return name[name.index(marker) + len(marker):] if marker in name else name


def read_log(run, path, misses):
    """The probe lines of one log, by SRAM."""
    lines = {}
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        misses.append(f"{run}: {path}: {error.strerror}")
        return lines
    passed = re.search(r"^(BENCH PASS|PASS )", text, re.M)
    failed = re.search(r"^(BENCH FAIL|FAIL )", text, re.M)
    if not passed or failed:
        misses.append(f"{run}: {path}: the bench did not pass")
    for raw in text.splitlines():
        if not raw.startswith("SRAM_CLOCK"):
            continue
        match = LINE.match(raw)
        if not match:
            misses.append(f"{run}: {path}: unreadable line '{raw}'")
            continue
        name = instance_name(match.group(1))
        if name in lines:
            misses.append(f"{run}: {name} printed twice")
        line = {field: int(value) for field, value in zip(FIELDS, match.groups()[1:6])}
        line["first_miss_ns"] = float(match.group(7))
        if line["edges"] - line["extra"] != line["accesses"] - line["missing"]:
            misses.append(f"{run}: {name}: edges and accesses do not pair up in '{raw}'")
        lines[name] = line
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check that every SRAM is clocked exactly on its accesses")
    parser.add_argument("--srams", type=int, required=True, help="SRAMs in the design")
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "LOG"))
    parser.add_argument("--never", action="append", default=[], metavar="RUN=SRAM,...",
                        help="SRAMs that must see no clock edge in a run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    misses = []
    never = {}
    for entry in args.never:
        run, _, names = entry.partition("=")
        never.setdefault(run, []).extend(name for name in names.split(",") if name)
    for run in never:
        if run not in [name for name, _ in args.run]:
            misses.append(f"{run}: named by --never but not run")

    summary = {"srams": args.srams, "runs": {}}
    failing = 0
    for run, path in args.run:
        lines = read_log(run, path, misses)
        if len(lines) != args.srams:
            misses.append(f"{run}: {len(lines)} SRAMs printed, not {args.srams}")
        for name in never.get(run, []):
            if name not in lines:
                misses.append(f"{run}: {name} printed no line")
        for name, line in sorted(lines.items()):
            problems = []
            if line["extra"]:
                problems.append(f"{line['extra']} edges without an access")
            if line["missing"]:
                problems.append(f"{line['missing']} accesses without an edge")
            if line["unknown"]:
                problems.append(f"{line['unknown']} unknown enables or clocks")
            if name in never.get(run, []) and line["edges"]:
                problems.append(f"clocked in the {run} run, where it must never be")
            figures = f"edges {line['edges']:>6}  accesses {line['accesses']:>6}"
            if problems:
                failing += 1
                print(f"MISS  {run:<9} {name:<24} {figures}: {', '.join(problems)}, "
                      f"first at {line['first_miss_ns']:.1f} ns")
            elif name in never.get(run, []):
                print(f"PASS  {run:<9} {name:<24} {figures}: clocked never")
            else:
                print(f"PASS  {run:<9} {name:<24} {figures}")
            line["pass"] = not problems
        summary["runs"][run] = lines

    summary["misses"] = misses
    summary["failing"] = failing
    Path(args.out).write_text(json.dumps(summary, indent=2) + "\n")
    for miss in misses:
        print(f"MISS  {miss}")
    if misses or failing:
        print(f"FAIL  SRAM clock check: {failing} SRAM runs with clock edges apart from accesses, "
              f"{len(misses)} other misses")
        return 1
    print(f"PASS  SRAM clock check: {args.srams} SRAMs in {len(args.run)} runs clocked exactly on their accesses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
