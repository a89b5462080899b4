#!/usr/bin/env python3
# ==============================================================================
# equiv_netlist.py  Netlist copy for the equivalence check
# ==============================================================================

import argparse
import re

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# Top module header and its declarations
start = re.search(r"^module\s+%s\s*\(" % re.escape(arguments.top), text, re.M)
if not start:
    raise SystemExit("module %s not found in %s" % (arguments.top, arguments.netlist))
end = text.index("endmodule", start.end())
body = text[start.start():end]

for port in arguments.remove_port:
    header_end = body.index(";")
    header = body[:header_end]
    names = re.search(r"\((.*)\)", header, re.S)
    kept = [name.strip() for name in names.group(1).split(",") if name.strip() != port]
    if len(kept) == len(names.group(1).split(",")):
        raise SystemExit("port %s not found on %s" % (port, arguments.top))
    header = header[:names.start()] + "(" + ", ".join(kept) + ")"
    rest = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                  r"\1wire\2", body[header_end:], count=1, flags=re.M)
    body = header + rest

# Cells without a logic function
statements = body.split(";")
kept = []
for statement in statements:
    match = re.match(r"\s*(\S+)\s+\S+\s*\(", statement)
    if match and PHYSICAL_CELLS.match(match.group(1)):
        continue
    kept.append(statement)
body = ";".join(kept)

open(arguments.copy, "w").write(text[:start.start()] + body + text[end:])
