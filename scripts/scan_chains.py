#!/usr/bin/env python3
# =============================================================================
# scan_chains.py  Scan chains traced through a placed netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

KIT_CELLS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "empty.v"]
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.assigns = {}
        self.instances = {}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    stream = list(tokens(Path(path).read_text()))
    modules = {}
    position = 0

    def statement():
        nonlocal position
        end = stream.index(";", position)
        words = stream[position:end]
        position = end + 1
        return words

    while position < len(stream):
        words = statement()
        if words[0] != "module":
            raise NetlistError(f"{path}: expected a module, found {' '.join(words[:3])}")
        module = Module(words[1])
        modules[module.name] = module
        while True:
            if stream[position] == "endmodule":
                position += 1
                break
            words = statement()
            kind = words[0]
            if kind in ("input", "output", "inout", "wire"):
                msb = lsb = None
                names = words[1:]
                if names[0] == "[":
                    msb, lsb = int(names[1]), int(names[3])
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    module.widths[name] = (msb, lsb)
                    if kind != "wire":
                        module.ports[name] = kind
            elif kind == "assign":
                split = words.index("=")
                left = expand(module, words[1:split])
                right = expand(module, words[split + 1:])
                for bit_left, bit_right in zip(left, right):
                    module.assigns[bit_left] = bit_right
            else:
                module.instances[words[1]] = (kind, connections(module, words[2:]))
    return modules


def connections(module, words):
    pins = {}
    depth = 0
    index = 1
    while index < len(words) - 1:
        if words[index] == "." and depth == 0:
            name = words[index + 1]
            start = index + 3
            depth = 1
            index = start
            while depth:
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                index += 1
            pins[name] = words[start:index - 1]
        else:
            index += 1
    return pins


def bits_of(module, name):
    msb, lsb = module.widths.get(name, (None, None))
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def expand(module, words):
    """Bits of an expression, most significant first"""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
        elif "'" in word:
            width, value = word.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            bits += [f"const_{bit}" for bit in digits.zfill(int(width))[-int(width):]]
            index += 1
        elif index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
            bits.append(f"{word}[{words[index + 2]}]")
            index += 4
        else:
            bits += bits_of(module, word)
            index += 1
    return bits


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.driver = {}
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            expanded = {pin: expand(module, words) for pin, words in pins.items()}
            self.pins[name] = expanded
            for pin, bits in expanded.items():
                if not self.is_output(cell, pin):
                    continue
                for offset, bit in enumerate(bits):
                    key = (name, pin, len(bits) - 1 - offset)
                    if bit in self.driver:
                        raise NetlistError(f"net {bit} has two drivers")
                    self.driver[bit] = key

    def is_output(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].module.ports.get(pin) == "output"
        if cell.startswith("fakeram"):
            return pin == "rd_out"
        return pin in CELL_OUTPUTS

    def pin(self, name, pin, bit=0):
        bits = self.pins[name][pin]
        return bits[len(bits) - 1 - bit]

    def source(self, net):
        seen = set()
        while net in self.module.assigns:
            if net in seen:
                raise NetlistError(f"assignment loop at {net}")
            seen.add(net)
            net = self.module.assigns[net]
        return net

    def clock_gate(self, net):
        """The clock gate nearest a clock pin, or None on the ungated tree"""
        for _ in range(64):
            net = self.source(net)
            if net not in self.driver:
                return None
            name, pin, _ = self.driver[net]
            cell = self.module.instances[name][0]
            if cell.startswith("ICG"):
                return name
            if not re.match(r"(BUF|HB|INV|CKINV)", cell):
                return None
            net = self.pin(name, "A")
        return None

    def clock_root(self, net):
        for _ in range(64):
            net = self.source(net)
            if net in self.module.ports:
                return net
            base = net.split("[")[0]
            if base in self.module.ports:
                return net
            if net not in self.driver:
                return None
            name, pin, _ = self.driver[net]
            cell = self.module.instances[name][0]
            if cell.startswith("ICG"):
                net = self.pin(name, "CLK")
            elif re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = self.pin(name, "A")
            else:
                return None
        return None

    def tied(self, name, pin):
        """A pin held by a tie cell or a constant"""
        try:
            net = self.source(self.pin(name, pin))
        except KeyError:
            return False
        if net.startswith("const_"):
            return True
        if net not in self.driver:
            return False
        return self.module.instances[self.driver[net][0]][0].startswith("TIE")

    def trace(self, index):
        """Flops of one chain from its input to its output, its inversion and
        its lock-up latches"""
        scan_in = f"test_scan_in[{index}]"
        net = self.source(f"test_scan_out[{index}]")
        members = []
        latches = []
        lockup = None
        invert = 0
        seen = set()
        while net != scan_in:
            if net in seen:
                raise NetlistError(f"chain {index} loops at net {net}")
            seen.add(net)
            if net.startswith("const_"):
                raise NetlistError(f"chain {index} is tied to constant {net[6:]} after {len(members)} flops from its output")
            if net not in self.driver:
                raise NetlistError(f"chain {index} ends at undriven net {net} after {len(members)} flops from its output")
            name, pin, bit = self.driver[net]
            cell = self.module.instances[name][0]
            if cell in self.blocks and pin == "test_scan_out":
                block = self.blocks[cell]
                members.append((name, bit, block.chains[bit]))
                invert ^= block.inverts[bit]
                lockup = None
                net = self.pin(name, "test_scan_in", bit)
            elif cell.startswith("SDFH") and pin == "QN":
                # A lock-up latch must take the clock of the flop that launches into it.
                if lockup is not None:
                    latch_gate = self.clock_gate(self.pin(lockup, "CLK"))
                    flop_gate = self.clock_gate(self.pin(name, "CLK"))
                    if latch_gate != flop_gate:
                        raise NetlistError(f"chain {index}: lock-up latch {lockup} is clocked behind {latch_gate}, "
                                           f"its launching flop {name} behind {flop_gate}")
                    lockup = None
                members.append((name, None, None))
                invert ^= 1
                net = self.pin(name, "SI")
            elif cell.startswith("DLL") and pin == "Q":
                latches.append(name)
                lockup = name
                net = self.pin(name, "D")
            elif re.match(r"(BUF|HB)", cell):
                net = self.pin(name, "A")
            elif re.match(r"(INV|CKINV)", cell):
                invert ^= 1
                net = self.pin(name, "A")
            else:
                raise NetlistError(f"chain {index} passes through {cell} {name} (pin {pin}) after {len(members)} flops from its output")
            net = self.source(net)
        members.reverse()
        return members, invert, latches

    def chain_report(self, count):
        self.chains = []
        self.inverts = []
        self.domains = []
        self.latches = []
        misses = []
        on_chain = {}
        for index in range(count):
            try:
                members, invert, latches = self.trace(index)
            except NetlistError as error:
                misses.append(str(error))
                self.chains.append(0)
                self.inverts.append(0)
                self.domains.append("-")
                self.latches.append(0)
                continue
            length = 0
            domains = set()
            for name, bit, block_length in members:
                if bit is None:
                    length += 1
                    on_chain.setdefault(name, []).append(index)
                    domains.add(self.clock_root(self.pin(name, "CLK")))
                else:
                    length += block_length
                    domains.add(self.clock_root(self.pin(name, "core_clk")))
            for name in latches:
                domains.add(self.clock_root(self.pin(name, "CLK")))
            self.chains.append(length)
            self.latches.append(len(latches))
            self.inverts.append(invert)
            self.domains.append(",".join(sorted(str(domain) for domain in domains)))
            if len(domains) != 1 or None in domains:
                misses.append(f"chain {index} has flops of clock roots {self.domains[-1]}")
        flops = [name for name, (cell, _) in self.module.instances.items() if cell.startswith("SDF")]
        off_chain = [name for name in flops if name not in on_chain]
        # Spare flops have their clock, data and scan inputs tied and stay
        # off the chains; any other flop off a chain is a miss.
        self.spares = [name for name in off_chain if all(self.tied(name, pin) for pin in ("CLK", "D", "SI", "SE"))]
        off_chain = [name for name in off_chain if name not in self.spares]
        flops = [name for name in flops if name not in self.spares]
        twice = [name for name, chains in on_chain.items() if len(chains) > 1]
        if off_chain:
            misses.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        if twice:
            misses.append(f"{len(twice)} scan flops on two chains, first {twice[0]}")
        self.flops = len(flops)
        return misses

    def sram_enables(self, prefix):
        enables = []
        for name, (cell, _) in sorted(self.module.instances.items()):
            if cell.startswith("fakeram"):
                enables.append(f"{prefix}\\{name} .ce_in")
            elif cell in self.blocks:
                enables += self.blocks[cell].sram_enables(f"{prefix}{name}.")
        return enables


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write the shift bench's parameters")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    misses = []
    blocks = {}
    netlists = []
    try:
        for entry in args.block:
            name, path = entry.split("=")
            block = Design(read_netlist(path)[name], {})
            chains = len(bits_of(block.module, "test_scan_out"))
            for miss in block.chain_report(chains):
                misses.append(f"{name}: {miss}")
            blocks[name] = block
            netlists.append(path)
            print(f"INFO  {name}: {block.flops} scan flops, chain lengths {block.chains}, "
                  f"{len(block.spares)} tied spare flops off the chains")
        design = Design(read_netlist(args.netlist)[args.top], blocks)
        chains = len(bits_of(design.module, "test_scan_out"))
        misses += [f"{args.top}: {miss}" for miss in design.chain_report(chains)]
        netlists.append(args.netlist)
    except (NetlistError, KeyError, ValueError) as error:
        print(f"MISS  netlist: {error}")
        return 1
    print(f"INFO  {args.top}: {design.flops} scan flops of its own, chain lengths {design.chains}, "
          f"{len(design.spares)} tied spare flops off the chains")
    for index, domain in enumerate(design.domains):
        print(f"INFO  chain {index}: {design.chains[index]} flops, {design.latches[index]} lock-up latches, "
              f"{'inverting' if design.inverts[index] else 'not inverting'}, clock {domain}")
    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        return 1

    # Kit models for every threshold in the netlists, as run-time copies
    thresholds = set()
    for path in netlists:
        thresholds |= set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", Path(path).read_text()))
    models = []
    for threshold in sorted(thresholds):
        for name in KIT_CELLS:
            text = (Path(args.kit) / name).read_text()
            if threshold != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            model = out / "cells" / f"{threshold}_{name}"
            model.parent.mkdir(exist_ok=True)
            model.write_text(text)
            models.append(str(model))

    enables = design.sram_enables("dut.")
    header = (f"// scan_chains.svh  generated by scripts/scan_chains.py from {' '.join(netlists)}\n"
              "// Chain lengths and inversions traced from the netlist, and the SRAM enables\n")
    body = [f"localparam int CHAINS = {chains};",
            f"localparam int SRAMS  = {len(enables)};",
            "localparam int LENGTHS [CHAINS] = '{" + ", ".join(map(str, design.chains)) + "};",
            "localparam bit INVERTS [CHAINS] = '{" + ", ".join(map(str, design.inverts)) + "};",
            "logic [SRAMS-1:0] sram_enable;"]
    body += [f"assign sram_enable[{index}] = {enable} ;" for index, enable in enumerate(enables)]
    (out / "scan_chains.svh").write_text(header + "\n".join(body) + "\n")
    files = models + [str(path) for path in sorted(Path("macros").glob("*.sv"))] + netlists + args.bench
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"INFO  {chains} chains, {len(enables)} SRAM enables watched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
