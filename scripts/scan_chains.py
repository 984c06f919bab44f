#!/usr/bin/env python3
import argparse
import re
import sys

from flowlib import read_settings

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")


def read_def(path):
    """Placed scan flops and the flops whose D pin a port drives directly."""
    flops = {}
    from_port = set()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                if SCAN_FLOP.match(master) and "(" in statement:
                    at = statement.index("(")
                    flops[name] = (int(statement[at + 1]), int(statement[at + 2]))
            else:
                text = " ".join(statement)
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                if any(inst == "PIN" for inst, _ in pins):
                    from_port.update(inst for inst, pin in pins if pin == "D")
            statement = []
    return flops, from_port


def first_stage(name, from_port):
    """A synchronizer's first stage: named *meta*, or its D comes straight from a port."""
    return "meta" in name.split("/")[-1] or name in from_port


def order(flops, width, bins):
    """Serpentine order: columns of equal width, up the even ones and down the odd ones."""
    column_width = max(1, width // bins)

    def key(item):
        name, (x, y) = item
        column = x // column_width
        return (column, y if column % 2 == 0 else -y, x, name)

    return [name for name, _ in sorted(flops.items(), key=key)]


def main():
    parser = argparse.ArgumentParser(description="Cut the placed scan flops into chains by location.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    s = read_settings(args.settings)
    flops, from_port = read_def(args.def_file)
    if not flops:
        print("scan: no placed scan flops", file=sys.stderr)
        return 1
    width = max(x for x, _ in flops.values()) + 1
    names = order(flops, width, s["scan_bins"])

    count = s["scan_chains"]
    chains = []
    start = 0
    for index in range(count):
        end = start + (len(names) - start) // (count - index)
        chains.append(names[start:end])
        start = end

    # No chain may end on a synchronizer's first stage: walk the end back to a flop
    # that is not one, and move the stages passed over to the chain's front.
    for chain in chains:
        tail = []
        while chain and first_stage(chain[-1], from_port):
            tail.append(chain.pop())
        if not chain:
            print("scan: a chain holds only synchronizer stages", file=sys.stderr)
            return 1
        chain[:0] = reversed(tail)

    with open(args.tcl, "w") as handle:
        handle.write("set scan_chain_lists {\n")
        for chain in chains:
            handle.write("  {\n")
            for name in chain:
                handle.write(f"    {{{name}}}\n")
            handle.write("  }\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write("chain flops first last\n")
        for index, chain in enumerate(chains):
            handle.write(f"{index} {len(chain)} {chain[0]} {chain[-1]}\n")
    synchronizers = sum(1 for name in names if first_stage(name, from_port))
    print(f"scan: {len(names)} flops in {count} chains of {min(map(len, chains))} to "
          f"{max(map(len, chains))}; {synchronizers} synchronizer first stages kept off the chain ends")
    return 0


if __name__ == "__main__":
    sys.exit(main())
