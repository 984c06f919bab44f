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


# A pending row holds the figures that it allows, as name and value pairs ahead of its
# reason, for example "route_setup wns -0.083 tns -0.412 reason". The measured figure
# may be worse than the row's by the tolerance below and no more.
ROWS = {
    "route_setup": {"wns": "setup_wns", "tns": "setup_tns"},
    "route_hold": {"worst": "hold_worst"},
    "route_drc": {"violations": "router_violations"},
}
SLACK_TOLERANCE_NS = 0.005
TNS_TOLERANCE = 0.05
NUMBER = re.compile(r"-?\d+(\.\d+)?")


def pending_rows(path):
    """The allowed figures of each route row; a row that can't be read fails."""
    rows = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0] not in ROWS:
                continue
            allowed = {}
            fields = iter(words[1:])
            for word in fields:
                if word not in ROWS[words[0]]:
                    break
                value = next(fields, "")
                if not NUMBER.fullmatch(value):
                    sys.exit(f"route check: FAIL, {path}:{number} unparsed value {value!r} for {word}")
                allowed[ROWS[words[0]][word]] = float(value)
            if set(allowed) != set(ROWS[words[0]].values()):
                sys.exit(f"route check: FAIL, {path}:{number} gives no {' and '.join(ROWS[words[0]])} for {words[0]}")
            rows[words[0]] = allowed
    return rows


def beyond(name, measured, allowed):
    """True when the measured figure is worse than the pending row allows."""
    if name == "router_violations":
        return measured > allowed
    if name == "setup_tns":
        return measured < allowed - max(SLACK_TOLERANCE_NS, abs(allowed) * TNS_TOLERANCE)
    return measured < allowed - SLACK_TOLERANCE_NS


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

    rows = pending_rows(args.pending)
    misses = {
        "route_drc": figures["router_violations"] > 0,
        "route_setup": figures["setup_wns"] < 0,
        "route_hold": figures["hold_worst"] < 0,
    }
    failures = []
    for key, missed in misses.items():
        if missed and key not in rows:
            failures.append(f"{key} misses and signoff/pending has no row for it")
        elif not missed and key in rows:
            failures.append(f"{key} is met, so its pending row must be removed")
        elif missed:
            for name, allowed in rows[key].items():
                if beyond(name, figures[name], allowed):
                    failures.append(f"{name} {figures[name]:g} is beyond the pending row's {allowed:g}")

    for name, value in sorted(figures.items()):
        print(f"route check: {name} {value:g}")
    if failures:
        print("route check: FAIL, " + "; ".join(failures))
        return 1
    print("route check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
