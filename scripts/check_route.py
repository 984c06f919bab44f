#!/usr/bin/env python3
import argparse
import re
import sys

FIGURES = {
    "router_violations": re.compile(r"Number of violations = (\d+)"),
    "setup_tns": re.compile(r"^tns max (-?[\d.]+)"),
    "setup_wns": re.compile(r"^wns max (-?[\d.]+)"),
    "hold_worst": re.compile(r"^worst slack min (-?[\d.]+)"),
}


def last_figures(path):
    found = {}
    with open(path) as log:
        for line in log:
            for name, pattern in FIGURES.items():
                match = pattern.search(line.strip())
                if match:
                    found[name] = float(match.group(1))
    return found


def pending_keys(path):
    keys = set()
    with open(path) as rows:
        for line in rows:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    figures = last_figures(args.log)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        print(f"route check: FAIL, no figure for {', '.join(missing)} in {args.log}")
        return 1

    listed = pending_keys(args.pending)
    failures = []
    if figures["router_violations"] > 0 and "route_drc" not in listed:
        failures.append(f"{figures['router_violations']:.0f} router violations")
    if figures["setup_wns"] < 0 and "route_setup" not in listed:
        failures.append(f"setup slack {figures['setup_wns']:.3f} ns")
    if figures["hold_worst"] < 0 and "route_hold" not in listed:
        failures.append(f"hold slack {figures['hold_worst']:.3f} ns")

    for name, value in sorted(figures.items()):
        print(f"route check: {name} {value:g}")
    if failures:
        print("route check: FAIL, " + "; ".join(failures))
        return 1
    print("route check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
