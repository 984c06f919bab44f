#!/usr/bin/env python3
"""Coupling on the nets that must stay quiet in functional mode (reset, scan_en, test_mode)."""
import argparse
import re
import sys
from collections import defaultdict


def unescape(name):
    return name.replace("\\", "")


def read_nets(path):
    nets = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["net", "tree", "pin_pf"]:
            sys.exit(f"coupling report: FAIL, {path} is not a net table")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"coupling report: FAIL, {path}:{number} unparsed: {line.strip()}")
            nets[unescape(fields[0])] = {"tree": fields[1], "pin": float(fields[2]), "raw": fields[0]}
    if not nets:
        sys.exit(f"coupling report: FAIL, {path} lists no nets")
    return nets


def read_spef(path, wanted):
    """Total, ground and coupling capacitance of the wanted nets, and their partners."""
    units = {"PF": 1.0, "FF": 1e-3}
    name_of = {}
    index_of = {}
    found = {}
    node_net = {}
    scale = None

    # The first pass reads the names, each wanted net's ground capacitance and the pins
    # that belong to it. A coupling may stand under either of its two nets, so the
    # second pass reads every coupling that touches a wanted net.
    with open(path) as spef:
        section = "header"
        current = None
        part = None
        for line in spef:
            if section == "header":
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    scale = float(value) * units[unit.upper()]
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                continue
            if section == "names":
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = "nets"
                elif line.startswith("*"):
                    index, name = line.split(None, 1)
                    name_of[index] = unescape(name.strip())
                    if name_of[index] in wanted:
                        index_of[name_of[index]] = index
                    continue
                else:
                    continue
            if line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                name = name_of.get(index, unescape(index))
                current = index if name in wanted else None
                if current:
                    if scale is None:
                        sys.exit(f"coupling report: FAIL, {path} has no capacitance unit")
                    found[current] = {"name": name, "total": float(total) * scale, "ground": 0.0}
                part = None
            elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                part = line.split()[0]
            elif line.startswith("*END"):
                part = None
            elif current and part == "*CONN" and line.startswith(("*I", "*P")):
                node_net[line.split()[1]] = current
            elif current and part == "*CAP":
                fields = line.split()
                if len(fields) == 3:
                    found[current]["ground"] += float(fields[2]) * scale
                elif len(fields) != 4 and fields:
                    sys.exit(f"coupling report: FAIL, unparsed capacitance line: {line.strip()}")

    def owner(node):
        if node in node_net:
            return node_net[node]
        prefix = node.split(":")[0]
        return prefix if prefix in found else None

    couplings = {}
    with open(path) as spef:
        part = None
        for line in spef:
            if line.startswith("*"):
                part = line.split()[0] if line.startswith(("*CAP", "*RES", "*CONN", "*D_NET", "*END")) else part
                continue
            if part != "*CAP":
                continue
            fields = line.split()
            if len(fields) != 4:
                continue
            first, second = fields[1], fields[2]
            if owner(first) or owner(second):
                key = (first, second) if first < second else (second, first)
                couplings[key] = float(fields[3]) * scale
    return name_of, index_of, found, couplings, owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="table from static_nets.tcl")
    parser.add_argument("--ceiling", type=float, required=True, help="largest share of the supply")
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--over", help="file for the names of the nets over the ceiling, as the table gives them")
    parser.add_argument("--pending", help="pending list whose coupling_report row may hold this corner's misses")
    parser.add_argument("--corner", help="corner name under which the pending row lists its misses")
    args = parser.parse_args()
    if args.pending and not args.corner:
        sys.exit("coupling report: FAIL, --pending needs --corner")

    nets = read_nets(args.nets)
    name_of, index_of, found, couplings, owner_of = read_spef(args.spef, set(nets))
    missing = sorted(set(nets) - set(index_of))
    if missing:
        sys.exit(f"coupling report: FAIL, {len(missing)} nets not in {args.spef}, first {missing[0]}")
    if not couplings:
        sys.exit(f"coupling report: FAIL, {args.spef} holds no coupling capacitance")

    # A coupling may be written under either net or both, so each pair of nodes
    # counts once for each net it touches.
    coupled = defaultdict(float)
    partners = defaultdict(lambda: defaultdict(float))
    for (first, second), value in couplings.items():
        for mine, other in ((first, second), (second, first)):
            index = owner_of(mine)
            if index:
                coupled[index] += value
                partners[index][node_name(other, name_of, owner_of, found)] += value

    rows = []
    for index, entry in found.items():
        name = entry["name"]
        wire = entry["ground"] + coupled[index]
        total = wire + nets[name]["pin"]
        share = coupled[index] / total if total > 0 else 0.0
        aggressors = sorted(partners[index].items(), key=lambda item: -item[1])[:3]
        quiet = sum(value for other, value in partners[index].items() if other in nets)
        rows.append((share, name, nets[name]["tree"], entry["total"], coupled[index], quiet,
                     nets[name]["pin"], aggressors))
    rows.sort(reverse=True)

    over = [row for row in rows if row[0] > args.ceiling]
    lines = [f"coupling report of {args.spef}",
             f"{len(rows)} nets ({', '.join(f'{tree} {count}' for tree, count in sorted(count_trees(rows).items()))}),"
             f" glitch bound = coupling / (wire + pin capacitance), ceiling {args.ceiling:.3f} of the supply",
             "",
             f"{'share':>6} {'tree':<9} {'wire_pf':>8} {'cc_pf':>8} {'quiet_pf':>8} {'pin_pf':>8}  net, largest partners (fF)"]
    for share, name, tree, wire, cc, quiet, pin, aggressors in rows[:args.worst]:
        partner_text = ", ".join(f"{other} {value * 1e3:.1f}" for other, value in aggressors)
        lines.append(f"{share:6.3f} {tree:<9} {wire:8.4f} {cc:8.4f} {quiet:8.4f} {pin:8.4f}  {name}: {partner_text}")
    lines.append("")
    allowed = pending_misses(args.pending, args.corner) if args.pending else None
    verdict = 1 if over else 0
    if over and allowed and len(over) <= allowed[0] and rows[0][0] <= allowed[1] + SHARE_TOLERANCE:
        lines.append(f"coupling report: PENDING, {len(over)} nets over {args.ceiling:.3f}, worst {rows[0][0]:.3f} on"
                     f" {rows[0][1]}, within the pending row's {allowed[0]} nets to {allowed[1]:.3f}")
        verdict = 0
    elif over:
        limit = f" (pending row: {allowed[0]} nets to {allowed[1]:.3f})" if allowed else ""
        lines.append(f"coupling report: FAIL, {len(over)} nets over {args.ceiling:.3f}, worst {rows[0][0]:.3f} on"
                     f" {rows[0][1]}{limit}")
    elif allowed:
        lines.append(f"coupling report: FAIL, no net over {args.ceiling:.3f}, but the pending row lists"
                     f" {allowed[0]} at {args.corner}; remove it")
        verdict = 1
    else:
        lines.append(f"coupling report: PASS, worst {rows[0][0]:.3f} on {rows[0][1]}, ceiling {args.ceiling:.3f}")
    if args.over:
        with open(args.over, "w") as listing:
            for row in over:
                listing.write(nets[row[1]]["raw"] + "\n")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    sys.stdout.write(text)
    return verdict


# A pending row reads "coupling_report CORNER=COUNT@WORST ... reason", one field for
# each corner with misses. The measured worst share may exceed the row's by the
# tolerance below, which is the last digit that the row gives.
SHARE_TOLERANCE = 0.001


def pending_misses(path, corner):
    """Count and worst share that the coupling_report row allows at the corner, or None."""
    with open(path) as rows:
        for line in rows:
            words = line.split()
            if not words or words[0] != "coupling_report":
                continue
            for word in words[1:]:
                match = re.fullmatch(r"([A-Za-z0-9_]+)=(\d+)@([\d.]+)", word)
                if not match:
                    break
                if match.group(1) == corner:
                    return int(match.group(2)), float(match.group(3))
    return None


def node_name(node, name_of, owner_of, found):
    index = owner_of(node)
    if index:
        return found[index]["name"]
    prefix, _, pin = node.partition(":")
    name = name_of.get(prefix, prefix)
    return f"{name}/{pin}" if pin and not pin.isdigit() else name


def count_trees(rows):
    counts = defaultdict(int)
    for row in rows:
        counts[row[2]] += 1
    return counts


if __name__ == "__main__":
    sys.exit(main())
