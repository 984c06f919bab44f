#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+)|(\[\s*\d+\s*\])|(\S)")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")


class ChainError(Exception):
    pass


def read_lef_outputs(paths):
    """Output pins of every macro in the LEFs."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs


def tokens(text):
    """Identifiers come back whole, each with the bit select that follows it."""
    items = []
    for match in TOKEN.finditer(text):
        escaped, name, number, select, other = match.groups()
        if escaped is not None or name is not None:
            items.append(("name", escaped if escaped is not None else name))
        elif number is not None:
            items.append(("number", number))
        elif select is not None:
            if items and items[-1][0] == "name":
                items[-1] = ("name", items[-1][1] + select.replace(" ", ""))
            else:
                items.append(("punct", select))
        else:
            items.append(("punct", other))
    return items


def statements(path, top):
    """The statements of module top, each a list of tokens without its semicolon."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    current = []
    inside = False
    found = False
    for kind, value in tokens(text):
        if not inside:
            if kind == "name" and value == "module":
                current = ["module"]
            elif current == ["module"] and kind == "name":
                inside = value == top
                found = found or inside
                current = []
            continue
        if kind == "name" and value == "endmodule":
            inside = False
            current = []
            continue
        if kind == "punct" and value == ";":
            if current:
                yield current
            current = []
        else:
            current.append(value)
    if not found:
        raise ChainError(f"module {top} not found in {path}")


def expand_port(words):
    """Bit names of a port or wire declaration such as input [15:0] scan_in."""
    msb = lsb = None
    names = []
    index = 1
    if index < len(words) and words[index] == "[":
        msb, lsb = int(words[index + 1]), int(words[index + 3])
        index += 5
    for word in words[index:]:
        if word == ",":
            continue
        if msb is None:
            names.append(word)
        else:
            step = 1 if lsb >= msb else -1
            names.extend(f"{word}[{bit}]" for bit in range(msb, lsb + step, step))
    return names


class Netlist:
    def __init__(self, path, top, outputs):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.inputs = set()
        self.alias = {}
        for words in statements(path, top):
            head = words[0]
            if head in ("input", "output", "inout"):
                if head == "input":
                    self.inputs.update(expand_port(words))
            elif head in ("(", "wire", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                self.join(words[1], words[3])
            elif len(words) > 2 and words[2] == "(":
                self.add_instance(words, outputs)
            else:
                raise ChainError(f"unparsed statement: {' '.join(words[:8])}")
        self.drivers = {self.find(net): driver for net, driver in self.drivers.items()}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[right] = left

    def add_instance(self, words, outputs):
        cell, name = words[0], words[1]
        if cell not in outputs:
            raise ChainError(f"cell {cell} of {name} is in no LEF")
        self.cells[name] = cell
        connections = {}
        index = 3
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth = 0
            value = []
            index += 2
            while index < len(words):
                word = words[index]
                if word == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                value.append(word)
                index += 1
            index += 1
            if len(value) == 1:
                connections[pin] = value[0]
                if pin in outputs[cell]:
                    self.drivers[value[0]] = (name, pin)
        self.pins[name] = connections

    def trace(self, scan_in, scan_out):
        """Flops from scan_out back to scan_in, last first, and the number of inversions."""
        start = self.find(scan_in)
        net = self.find(scan_out)
        flops = []
        inversions = 0
        seen = set()
        while net != start:
            if net in seen:
                raise ChainError(f"{scan_out} runs into a loop at net {net}")
            seen.add(net)
            if net in self.inputs:
                raise ChainError(f"{scan_out} reaches input port {net}, not {scan_in}")
            if net not in self.drivers:
                raise ChainError(f"{scan_out} stops at net {net}, which nothing drives")
            name, pin = self.drivers[net]
            cell = self.cells[name]
            connections = self.pins[name]
            if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
                flops.append(name)
                inversions += pin == "Q_N"
                source = "SCD"
            elif BUFFER.match(cell):
                source = "A"
            elif INVERTER.match(cell):
                inversions += 1
                source = "A"
            else:
                raise ChainError(f"{scan_out} passes {cell} {name} (pin {pin}), which is no scan flop or buffer")
            if source not in connections:
                raise ChainError(f"{cell} {name} has no connection on {source}")
            net = self.find(connections[source])
        return flops, inversions % 2


def read_expected(path):
    """Chain lengths from the flow's chain report (chain flops first last)."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0].isdigit():
                lengths[int(words[0])] = int(words[1])
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="oswego_zcp")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--expect", help="the flow's chain report, whose lengths must match")
    parser.add_argument("--hex", required=True, help="one word a chain for the testbench, with the inversion in bit 31 and the length below")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top, read_lef_outputs(args.lef))
        chains = []
        for index in range(args.chains):
            flops, inverted = netlist.trace(f"{args.scan_in}[{index}]", f"{args.scan_out}[{index}]")
            chains.append((list(reversed(flops)), inverted))
    except (ChainError, OSError) as error:
        print(f"scan trace: FAIL {error}")
        return 1

    failures = []
    on_chains = [name for flops, _ in chains for name in flops]
    if len(set(on_chains)) != len(on_chains):
        failures.append("a flop stands on more than one chain")
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    missing = sorted(scan_flops - set(on_chains))
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if args.expect:
        expected = read_expected(args.expect)
        for index, (flops, _) in enumerate(chains):
            if expected.get(index) != len(flops):
                failures.append(f"chain {index} has {len(flops)} flops, the flow's report {expected.get(index)}")

    with open(args.hex, "w") as handle:
        for flops, inverted in chains:
            handle.write(f"{(inverted << 31) | len(flops):08x}\n")
    with open(args.report, "w") as handle:
        handle.write("chain\tflops\tinverted\tfirst\tlast\n")
        for index, (flops, inverted) in enumerate(chains):
            first, last = (flops[0], flops[-1]) if flops else ("-", "-")
            handle.write(f"{index}\t{len(flops)}\t{inverted}\t{first}\t{last}\n")

    lengths = [len(flops) for flops, _ in chains]
    print(f"scan trace: {len(on_chains)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
          f"{sum(inverted for _, inverted in chains)} inverted; {len(scan_flops)} scan flops in the netlist")
    for failure in failures:
        print(f"scan trace: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
