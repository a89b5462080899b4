#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py  Worst slack of every flat timing session
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Setup and hold at SS, hold alone at FF
EXPECTED = [(corner, check) for corner, checks in (("SS", ("setup", "hold")), ("FF", ("hold",)))
            for check in checks]


def main():
    parser = argparse.ArgumentParser(description="Check the slack of the flat timing sessions")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--basis", required=True)
    args = parser.parse_args()

    found = {}
    for path in args.logs:
        text = Path(path).read_text() if Path(path).exists() else ""
        for mode, corner, check, worst, total in re.findall(
                r"^SLACK (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.MULTILINE):
            found[(mode, corner, check)] = (worst, total)

    print(f"INFO  {args.basis}")
    misses = 0
    for mode in args.modes:
        for corner, check in EXPECTED:
            key = (mode, corner, check)
            if key not in found:
                print(f"MISS  {mode} {corner} {check}: no result")
                misses += 1
                continue
            worst, total = found[key]
            try:
                met = float(worst) >= 0.0
            except ValueError:
                met = False
            verdict = "PASS" if met else "MISS"
            misses += not met
            print(f"{verdict}  {mode:5s} {corner} {check:5s} worst slack {worst} ps, TNS {total} ps")
    print(f"{misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
