#!/usr/bin/env python3
# ==============================================================================
# handoff_timing.py  Hand-off timing sessions against sign-off's slack
# ==============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^SLACK (\S+) (\S+) (\S+) setup (\S+) hold (\S+)$", re.MULTILINE)
UNIT = re.compile(r"^ *time 1ps$", re.MULTILINE)
UNTIMED_PS = 1e9


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def session_name(stem):
    """LEVEL MODE CORNER from a log named LEVEL_MODE_CORNER."""
    level, mode, corner = stem.rsplit("_", 2)
    return f"{level} {mode} {corner.upper()}"


def signoff_figures(report, layout):
    """Sign-off's figures in ps, or the reason why they can't be used."""
    if not Path(report).is_file():
        return None, f"no sign-off report {report}"
    if not Path(layout).is_file():
        return None, f"no layout {layout}"
    text = Path(report).read_text()
    # A report of another layout would compare two different designs.
    if sha256(layout) not in text:
        return None, f"{report} is of another layout than {layout}"
    figures = {}
    for name, value in json.loads(text).get("figures", {}).items():
        found = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_([A-Za-z]+)_ns", name)
        if found and isinstance(value, (int, float)):
            check, mode, corner = found.groups()
            figures[(mode, corner.upper(), check)] = value * 1000.0
    return figures, None


def main():
    parser = argparse.ArgumentParser(description="Compare hand-off timing with sign-off")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--signoff", nargs=3, action="append", required=True, metavar=("LEVEL", "REPORT", "LAYOUT"))
    parser.add_argument("--session", action="append", required=True)
    args = parser.parse_args()

    references = {level: signoff_figures(report, layout) for level, report, layout in args.signoff}
    misses = 0
    rows = []
    for log in args.session:
        name = Path(log).stem
        text = Path(log).read_text() if Path(log).is_file() else ""
        found = SLACK.findall(text)
        if len(found) != 1 or not UNIT.search(text):
            print(f"MISS  {session_name(name)}: no slack in ps in {log}")
            misses += 1
            continue
        level, mode, corner, setup, hold = found[0]
        figures, reason = references.get(level, (None, f"no sign-off report named for {level}"))
        if figures is None:
            print(f"MISS  {level} {mode} {corner}: {reason}")
            misses += 1
            continue
        for check, value in (("setup", setup), ("hold", hold)):
            key = (mode, corner.upper(), check)
            try:
                session = float(value)
            except ValueError:
                session = None
            # The timer reports about 1e42 where no path is timed.
            if session is not None and not abs(session) < UNTIMED_PS:
                session = None
            if key not in figures or session is None:
                what = "no sign-off figure" if key not in figures else f"no timed path (slack {value})"
                print(f"MISS  {level} {mode} {corner} {check}: {what}")
                misses += 1
                continue
            difference = session - figures[key]
            verdict = "PASS" if abs(difference) <= args.tolerance_ps else "MISS"
            misses += verdict == "MISS"
            rows.append((verdict, level, mode, corner, check, figures[key], session, difference))

    for verdict, level, mode, corner, check, signoff, session, difference in rows:
        print(f"{verdict}  {level:8s} {mode:5s} {corner} {check:5s} sign-off {signoff:9.3f} ps, "
              f"hand-off {session:9.3f} ps, difference {difference:+7.3f} ps")
    print(f"{misses} misses, tolerance {args.tolerance_ps} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
