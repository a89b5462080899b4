#!/usr/bin/env python3
# =============================================================================
# damage_sram.py  A damaged copy of a netlist at one SRAM and its clock gate
# =============================================================================
"""Write a copy of a gate-level netlist with one SRAM damaged, for the tests
of the project's own checks.

    damage_sram.py NETLIST SRAM OUT [--ce NET] [--ena NET] [--invert-clock]

SRAM is the wrapper's instance path (u_result_queue, u_photon_buf0). Its
macro is the cell SRAM.u_ram and its clock gate the ICG cell SRAM.u_clock_gate*.
--ce ties or drives the macro's ce_in, --ena the gate's ENA, and
--invert-clock puts an inverter ahead of the gate's CLK, so that the macro is
clocked on the falling edge. Every edit must find exactly one pin, or the
script fails without writing the copy.
"""

import argparse
import re
import sys


def cell(text, sram, suffix, kind, master):
    """The one cell named SRAM.SUFFIX* whose master begins with MASTER, as a
    match of (master, name, pins). Tie cells of the gate share its name."""
    pattern = r"^\s*(\S+)\s+\\?(" + re.escape(sram) + re.escape(suffix) + r"\S*)\s*\((.*?)\);"
    cells = [found for found in re.finditer(pattern, text, re.M | re.S)
             if found.group(1).startswith(master)]
    if len(cells) != 1:
        sys.exit(f"wrong {len(cells)} {master}* cells named {sram}{suffix}* (a {kind})")
    return cells[0]


def replace_pin(pins, pin, value, name):
    pins, count = re.subn(r"\." + pin + r"\(\s*([^()]*?)\s*\)", "." + pin + "(" + value + ")", pins)
    if count != 1:
        sys.exit(f"wrong {name} has {count} {pin} pins")
    return pins


def pin_net(pins, pin, name):
    nets = re.findall(r"\." + pin + r"\(\s*([^()]*?)\s*\)", pins)
    if len(nets) != 1:
        sys.exit(f"wrong {name} has {len(nets)} {pin} pins")
    return nets[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sram")
    parser.add_argument("out")
    parser.add_argument("--ce", help="net or constant for the macro's ce_in")
    parser.add_argument("--ena", help="net or constant for the clock gate's ENA")
    parser.add_argument("--invert-clock", action="store_true",
                        help="an inverter ahead of the clock gate's CLK")
    args = parser.parse_args()
    if not (args.ce or args.ena or args.invert_clock):
        sys.exit("wrong no damage asked for")

    text = open(args.netlist).read()
    edits = []

    if args.ce:
        macro = cell(text, args.sram, ".u_ram", "macro", "fakeram")
        pins = replace_pin(macro.group(3), "ce_in", args.ce, macro.group(2))
        edits.append((macro.start(3), macro.end(3), pins))
        print(f"ok    {macro.group(2)} ce_in driven by {args.ce}")

    if args.ena or args.invert_clock:
        gate = cell(text, args.sram, ".u_clock_gate", "clock gate", "ICG")
        pins = gate.group(3)
        if args.ena:
            pins = replace_pin(pins, "ENA", args.ena, gate.group(2))
            print(f"ok    {gate.group(2)} ENA driven by {args.ena}")
        prefix = ""
        if args.invert_clock:
            clock = pin_net(pins, "CLK", gate.group(2))
            inverters = re.findall(r"^\s*(INVx\d+_ASAP7_75t_[LRS]L?)\s", text, re.M)
            if not inverters:
                sys.exit(f"wrong no inverter cell in {args.netlist} to copy")
            pins = replace_pin(pins, "CLK", "damage_inverted_clock", gate.group(2))
            prefix = (f"wire damage_inverted_clock;\n {inverters[0]} damage_clock_inverter "
                      f"(.A({clock}), .Y(damage_inverted_clock));\n ")
            print(f"ok    {gate.group(2)} CLK inverted from {clock} by a {inverters[0]}")
        edits.append((gate.start(1), gate.end(3), prefix + gate.group(1) + text[gate.end(1):gate.start(3)] + pins))

    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
