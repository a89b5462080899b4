#!/usr/bin/env python3
# ==============================================================================
# pin_activity.py  Net activity of a SAIF file onto cell pins
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


class SaifError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_modules(path):
    """{module: [(instance, cell, {pin: net})]} of single-net connections"""
    tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", Path(path).read_text()))
    modules = {}
    index = 0

    def statement(start):
        depth = 0
        at = start
        while tokens[at] != ";" or depth:
            depth += {"(": 1, ")": -1}.get(tokens[at], 0)
            at += 1
        return tokens[start:at], at + 1

    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = plain(tokens[index + 1])
        _, index = statement(index)
        cells = []
        while tokens[index] != "endmodule":
            words, index = statement(index)
            if words[0] in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                continue
            if len(words) < 3 or words[2] != "(":
                raise SaifError(f"{path}: unexpected statement in {name}: {' '.join(words[:6])}")
            pins = {}
            at = 3
            while at < len(words) - 1:
                if words[at] == "." and words[at + 2] == "(":
                    pin = plain(words[at + 1])
                    close = at + 3
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(words[close], 0)
                        close += 1
                    inner = words[at + 3:close - 1]
                    if len(inner) == 1 and not inner[0][0].isdigit():
                        pins[pin] = plain(inner[0])
                    elif len(inner) == 4 and inner[1] == "[" and inner[3] == "]":
                        pins[pin] = f"{plain(inner[0])}[{inner[2]}]"
                    at = close
                else:
                    at += 1
            cells.append((plain(words[1]), words[0], pins))
        modules[name] = cells
        index += 1
    return modules


# ------------------------------------------------------------------------------
# SAIF
# ------------------------------------------------------------------------------

SAIF_TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    tokens = SAIF_TOKEN.findall(Path(path).read_text())
    position = 0

    def node():
        nonlocal position
        if tokens[position] != "(":
            word = tokens[position]
            position += 1
            return word
        position += 1
        items = []
        while tokens[position] != ")":
            items.append(node())
        position += 1
        return items

    return node()


def instance_tree(item):
    """(name, {net: record}, {child name: tree}) of an INSTANCE item"""
    name = unescape(item[1])
    nets = {}
    children = {}
    for entry in item[2:]:
        if isinstance(entry, list) and entry and entry[0] == "NET":
            for net in entry[1:]:
                nets[unescape(net[0])] = net[1:]
        elif isinstance(entry, list) and entry and entry[0] == "INSTANCE":
            child = instance_tree(entry)
            children[child[0]] = child
    return name, nets, children


def record_text(record):
    return " ".join("(" + " ".join(part) + ")" for part in record)


def main():
    parser = argparse.ArgumentParser(description="Give every cell pin the activity of its net")
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="path of the design under test, as mle_top_tb/dut")
    parser.add_argument("--top", required=True, help="module of the design under test")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--window-ns", type=float, required=True, help="length that the file must cover")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlist:
            modules.update(read_modules(path))
        saif = read_saif(args.saif)
        if saif[0] != "SAIFILE":
            raise SaifError(f"{args.saif} is not a SAIF file")
        header = [entry for entry in saif[1:] if isinstance(entry, list) and entry[0] != "INSTANCE"]
        roots = [instance_tree(entry) for entry in saif[1:] if isinstance(entry, list) and entry[0] == "INSTANCE"]
        tree = dict((root[0], root) for root in roots).get(args.scope.split("/")[0])
        for level in args.scope.split("/")[1:]:
            tree = tree[2].get(level) if tree else None
        if tree is None:
            raise SaifError(f"{args.saif} has no scope {args.scope}")
        fields = {entry[0]: entry[1:] for entry in header}
        scale, unit = re.fullmatch(r"(\d+)\s*([munpf]?s)", " ".join(fields["TIMESCALE"])).groups()
        unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit]
        covered = float(fields["DURATION"][0]) * float(scale) * unit
        if abs(covered - args.window_ns) > 0.5:
            raise SaifError(f"{args.saif} covers {covered:.1f} ns, not the window of {args.window_ns:.1f} ns")
    except (SaifError, KeyError, IndexError, OSError, AttributeError) as error:
        print(f"MISS  activity: {error}")
        return 1

    lines = []
    counts = {"pins": 0, "unmatched": 0}

    def write(tree, module, depth):
        name, nets, children = tree
        lines.append(f"{' ' * depth}(INSTANCE {escape(name)}")
        lines.append(f"{' ' * depth} (NET")
        for net, record in nets.items():
            lines.append(f"{' ' * depth}  ({escape(net)} {record_text(record)})")
        lines.append(f"{' ' * depth} )")
        for instance, cell, pins in modules.get(module, []):
            if cell in modules:
                if instance not in children:
                    raise SaifError(f"{args.saif} has no activity of {instance} ({cell})")
                write(children[instance], cell, depth + 1)
                continue
            known = [(pin, nets[net]) for pin, net in pins.items() if net in nets]
            counts["pins"] += len(known)
            counts["unmatched"] += len(pins) - len(known)
            if not known:
                continue
            lines.append(f"{' ' * depth} (INSTANCE {escape(instance)}")
            lines.append(f"{' ' * depth}  (NET")
            for pin, record in known:
                lines.append(f"{' ' * depth}   ({escape(pin)} {record_text(record)})")
            lines.append(f"{' ' * depth}  )")
            lines.append(f"{' ' * depth} )")
        lines.append(f"{' ' * depth})")

    parents = args.scope.split("/")[:-1]
    lines += [f"(INSTANCE {escape(parent)}" for parent in parents]
    try:
        write(tree, args.top, 0)
    except SaifError as error:
        print(f"MISS  activity: {error}")
        return 1

    lines += [")"] * len(parents)
    head = ["(SAIFILE"] + ["(" + " ".join(word if isinstance(word, str) else "(" + " ".join(word) + ")"
                                         for word in entry) + ")" for entry in header]
    Path(args.out).write_text("\n".join(head + lines + [")"]) + "\n")
    print(f"INFO  {args.out}: {counts['pins']} cell pins from their nets, {counts['unmatched']} pins on nets "
          f"without activity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
