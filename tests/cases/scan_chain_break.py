#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*sky130_fd_sc_hd__s(e)?df\w*\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with one scan flop's pin tied low.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", default="SCE", choices=["SCE", "SCD"])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.readlines()
    flops = [number for number, line in enumerate(lines) if INSTANCE.match(line)]
    if not flops:
        print("scan break: no scan flop in the netlist")
        return 1

    # The flop in the middle of the file, so that the break lies deep inside some chain
    start = flops[len(flops) // 2]
    name = INSTANCE.match(lines[start]).group(2)
    connection = re.compile(r"\.%s\(([^()]*)\)" % args.pin)
    for number in range(start, len(lines)):
        if connection.search(lines[number]):
            lines[number] = connection.sub(f".{args.pin}(1'b0)", lines[number], count=1)
            break
        if number > start and lines[number].rstrip().endswith(";"):
            print(f"scan break: {name} has no {args.pin} connection")
            return 1

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"scan break: {args.pin} of {name} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
