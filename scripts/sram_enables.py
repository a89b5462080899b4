#!/usr/bin/env python3
# ==============================================================================
# sram_enables.py  SRAM enable check: the final netlists against the RTL
# ==============================================================================
#
# Each bench run is simulated twice with +sram_trace, once on the RTL and once
# on the final netlists, and each SRAM model prints one line at the end:
#
#   SRAM <instance> reads R writes W unknown U signature S
#
# The signature folds in every clock edge on which the SRAM was enabled, with
# its time, write enable and address. The RTL's assertions hold every enable
# to an access in every bench run, so a netlist whose SRAMs are enabled on the
# same edges, for the same accesses, enables no SRAM without an access. The
# check passes when every run has all SRAMs in both logs, the netlist run has
# no enable, write enable or address unknown on an edge, and each SRAM's line
# is the same in both. A log that cannot be read, or that lacks its bench
# verdict, fails. In a run named with --march, which is memory BIST alone,
# every SRAM of N words must make exactly March C-'s 5N writes and 5N reads in
# both logs.
#
# sram_enables.py --srams 19 --run NAME RTL_LOG NETLIST_LOG [--run ...] [--march NAME] --out FILE

import argparse
import json
import re
import sys
from pathlib import Path

LINE = re.compile(r"^SRAM (\S+) reads (\d+) writes (\d+) unknown (\d+) signature ([0-9a-f]{16})\s*$")

# Words of each SRAM, by its wrapper's instance name
WORDS = {"burst_bank": 256, "result_queue": 256, "pulse_table": 256, "photon_buf": 128}


def instance_name(text):
    """The instance path without the netlist's escapes, from the bench's DUT down."""
    name = text.replace("\\", "").replace(" ", "")
    marker = ".dut."
    return name[name.index(marker) + len(marker):] if marker in name else name


def read_log(path, misses):
    """The SRAM lines of one log, by instance."""
    lines = {}
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        misses.append(f"{path}: {error.strerror}")
        return lines
    if not re.search(r"^BENCH PASS", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        misses.append(f"{path}: the bench did not pass")
    for raw in text.splitlines():
        if not raw.startswith("SRAM "):
            continue
        match = LINE.match(raw)
        if not match:
            misses.append(f"{path}: unreadable line '{raw}'")
            continue
        name = instance_name(match.group(1))
        if name in lines:
            misses.append(f"{path}: {name} printed twice")
        lines[name] = {"reads": int(match.group(2)), "writes": int(match.group(3)),
                       "unknown": int(match.group(4)), "signature": match.group(5)}
    return lines


def words_of(instance):
    sizes = [words for name, words in WORDS.items() if f"u_{name}" in instance]
    return sizes[0] if len(sizes) == 1 else None


def march_misses(run, side, lines):
    """Misses of an SRAM that did not make exactly March C-'s accesses."""
    misses = []
    for instance, line in sorted(lines.items()):
        words = words_of(instance)
        if words is None:
            misses.append(f"{run}: {instance} in the {side} run is no SRAM of a known size")
        elif line["writes"] != 5 * words or line["reads"] != 5 * words:
            misses.append(f"{run}: {instance} made {line['writes']} writes and {line['reads']} reads in the "
                          f"{side} run, not March C-'s {5 * words} and {5 * words} for {words} words")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Compare SRAM enables of the final netlists with the RTL's")
    parser.add_argument("--srams", type=int, required=True, help="SRAMs in the design")
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("NAME", "RTL_LOG", "NETLIST_LOG"))
    parser.add_argument("--march", action="append", default=[], metavar="NAME",
                        help="a run of memory BIST alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    misses = [f"{name}: named by --march but not run" for name in args.march
              if name not in [run[0] for run in args.run]]
    summary = {"srams": args.srams, "runs": {}}
    for name, rtl_log, netlist_log in args.run:
        rtl = read_log(rtl_log, misses)
        netlist = read_log(netlist_log, misses)
        for side, lines in (("RTL", rtl), ("netlist", netlist)):
            if len(lines) != args.srams:
                misses.append(f"{name}: the {side} run printed {len(lines)} SRAMs, not {args.srams}")
            if name in args.march:
                misses.extend(march_misses(name, side, lines))
        accesses = 0
        for instance in sorted(set(rtl) | set(netlist)):
            if instance not in rtl or instance not in netlist:
                misses.append(f"{name}: {instance} is missing from the "
                              f"{'RTL' if instance not in rtl else 'netlist'} run")
                continue
            ours, theirs = netlist[instance], rtl[instance]
            if ours["unknown"]:
                misses.append(f"{name}: {instance} had an unknown enable, write enable or address "
                              f"on {ours['unknown']} edges of the netlist run")
            if any(ours[key] != theirs[key] for key in ("reads", "writes", "signature")):
                misses.append(f"{name}: {instance} differs: RTL reads {theirs['reads']} writes "
                              f"{theirs['writes']} signature {theirs['signature']}, netlist reads "
                              f"{ours['reads']} writes {ours['writes']} signature {ours['signature']}")
            accesses += ours["reads"] + ours["writes"]
        summary["runs"][name] = {"accesses": accesses, "srams": len(netlist)}
        print(f"INFO  {name}: {len(netlist)} SRAMs, {accesses} accesses in the netlist run")

    summary["misses"] = misses
    Path(args.out).write_text(json.dumps(summary, indent=2) + "\n")
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print(f"FAIL  SRAM enable check: {len(misses)} misses")
        return 1
    print(f"PASS  SRAM enable check: every SRAM of {len(args.run)} runs enabled on the same edges, "
          f"for the same accesses, as in the RTL" + "".join(f", and exactly March C-'s accesses in {name}"
                                                             for name in args.march))
    return 0


if __name__ == "__main__":
    sys.exit(main())
