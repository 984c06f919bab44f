#!/usr/bin/env python3
import argparse
import json
import re
import sys

from flowlib import (
    inside_polygon, matches, polygon_area, read_lef_sizes, read_settings,
)

FILLER = re.compile(r"__(fill|decap)_")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
BUFFER = re.compile(r"__(clk)?(buf|bufbuf|bufinv|inv|dlygate\w*|dlymetal\w*|dlybuf\w*)_")
ORIENT_FLIP = {"N": "FS", "FS": "N"}


def master_of(design, inst):
    return design["components"].get(inst, {}).get("master", "")


# DEF

def read_def(path):
    design = {"units": 1000, "die": [], "components": {}, "pins": {}, "nets": {}, "signal_layers": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    points = list(zip(numbers[0::2], numbers[1::2]))
                    if len(points) == 2:
                        (x1, y1), (x2, y2) = points
                        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                    design["die"] = points
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(design, statement)
            elif section == "PINS":
                read_pin(design, statement)
            elif section == "NETS":
                read_net(design, statement)
            statement = []
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    place = None
    orient = None
    for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            place = (int(words[at + 2]), int(words[at + 3]))
            orient = words[at + 5]
    design["components"][name] = {"master": master, "place": place, "orient": orient}


def read_pin(design, words):
    name = words[1]
    layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
    place = None
    for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            place = (int(words[at + 2]), int(words[at + 3]))
    special = "SPECIAL" in words or "POWER" in words or "GROUND" in words
    design["pins"][name] = {"layer": layer, "place": place, "special": special}


def read_net(design, words):
    name = words[1]
    text = " ".join(words)
    design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
    design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", text))


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, rule, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
        if not ok:
            self.failed += 1

    def note(self, rule, detail):
        print(f"NOTE {rule}: {detail}")


def l_core(die, s, units):
    """The core: the L-shaped die drawn in by the core margins."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None, None
    width, height = xs[2], ys[2]
    notch_x, notch_y = xs[1], ys[1]
    mx, my = s["core_margin_x"] * units, s["core_margin_y"] * units
    core = [(mx, my), (width - mx, my), (width - mx, notch_y - my), (notch_x - mx, notch_y - my),
            (notch_x - mx, height - my), (mx, height - my)]
    return core, (width, height, notch_x, notch_y)


def box_of(component, sizes, units):
    master = sizes[component["master"]]
    x, y = component["place"]
    width, height = master["width"] * units, master["height"] * units
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check(design, sizes, s, plan, report):
    units = design["units"]
    core, shape = l_core(design["die"], s, units)
    report.result("outline", core is not None,
                  f"die is an L of {len(design['die'])} vertices" if core else "the die is not an L")
    if core is None:
        return
    width, height, notch_x, notch_y = shape

    # Outline and notch as frozen, to a site and a row
    ok = abs(width - s["die_width"] * units) <= s["site_width"] * units and \
        abs(height - s["die_height"] * units) <= s["row_height"] * units
    report.result("outline", ok, f"bounding box {width / units:.2f} x {height / units:.2f} um "
                  f"(frozen {s['die_width']} x {s['die_height']})")
    ok = abs(notch_x - s["notch_x"] * units) <= s["site_width"] * units and \
        abs(notch_y - s["notch_y"] * units) <= s["row_height"] * units
    report.result("notch", ok, f"inner corner at {notch_x / units:.2f}, {notch_y / units:.2f} um "
                  f"(frozen {s['notch_x']}, {s['notch_y']})")

    placed = {n: c for n, c in design["components"].items() if c["place"] and c["master"] in sizes}
    macros = {n: c for n, c in placed.items() if sizes[c["master"]]["class"].startswith("BLOCK")}
    cells = {n: c for n, c in placed.items() if n not in macros}

    # Nothing in the notch, everything inside the core
    in_notch = []
    for name, component in placed.items():
        x1, y1, x2, y2 = box_of(component, sizes, units)
        if x2 > notch_x and y2 > notch_y:
            in_notch.append(name)
    for name, pin in design["pins"].items():
        if pin["place"] and pin["place"][0] > notch_x and pin["place"][1] > notch_y:
            in_notch.append(name)
    report.result("notch", not in_notch,
                  "nothing placed in the notch" if not in_notch else f"{len(in_notch)} objects in the notch, such as {in_notch[0]}")

    outside = [n for n, m in macros.items()
               if not all(inside_polygon(px, py, core) for px, py in corners_inside(box_of(m, sizes, units)))]
    report.result("macros", not outside, f"{len(macros)} macros inside the core" if not outside
                  else f"{len(outside)} macros leave the core, such as {outside[0]}")

    # Utilization over the L
    macro_area = sum(sizes[c["master"]]["width"] * sizes[c["master"]]["height"] for c in macros.values())
    cell_area = sum(sizes[c["master"]]["width"] * sizes[c["master"]]["height"]
                    for c in cells.values() if not FILLER.search(c["master"]))
    core_area = polygon_area(core) / units / units
    if plan:
        start = plan["utilization"]
        high = s["core_utilization"] + s["utilization_tolerance"]
        ok = s["utilization_min"] <= start <= high
        report.result("utilization", ok, f"outline gives {100 * start:.1f}% on the synthesized area "
                      f"(allowed {100 * s['utilization_min']:.1f} to {100 * high:.1f}%)")
    if cells:
        utilization = (cell_area + macro_area) / core_area
        low = s["utilization_min"]
        ok = low <= utilization <= s["utilization_placed_max"]
        report.result("utilization", ok, f"{100 * utilization:.1f}% of the L's core ({core_area / 1e6:.3f} mm2), "
                      f"allowed {100 * low:.1f} to {100 * s['utilization_placed_max']:.0f}%")
    else:
        report.note("utilization", "no standard cells placed, not judged")

    # Halos and channels
    halo = s["macro_halo"] * units
    boxes = {n: box_of(m, sizes, units) for n, m in macros.items()}
    intruders = []
    for name, cell in cells.items():
        x1, y1, x2, y2 = box_of(cell, sizes, units)
        for macro, (mx1, my1, mx2, my2) in boxes.items():
            if x1 < mx2 + halo and x2 > mx1 - halo and y1 < my2 + halo and y2 > my1 - halo:
                intruders.append((name, macro))
                break
    report.result("halo", not intruders, f"no cell within {s['macro_halo']} um of a macro" if not intruders
                  else f"{len(intruders)} cells inside a halo, such as {intruders[0][0]} at {intruders[0][1]}")
    narrow = []
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            (ax1, ay1, ax2, ay2), (bx1, by1, bx2, by2) = boxes[a], boxes[b]
            gap = max(bx1 - ax2, ax1 - bx2, by1 - ay2, ay1 - by2) / units
            if gap < s["macro_channel_min"]:
                narrow.append((a, b, gap))
    report.result("channels", not narrow, f"macros at least {s['macro_channel_min']} um apart" if not narrow
                  else f"{narrow[0][0]} and {narrow[0][1]} are {narrow[0][2]:.1f} um apart")

    # Orientation: in each column the bottom macro is flipped, and they alternate upwards
    columns = {}
    for name, component in macros.items():
        columns.setdefault(component["place"][0], []).append((component["place"][1], name, component["orient"]))
    wrong = []
    for column in columns.values():
        expected = "FS"
        for _, name, orient in sorted(column):
            if orient != expected:
                wrong.append(f"{name} is {orient}, not {expected}")
            expected = ORIENT_FLIP[expected]
    report.result("orientation", not wrong, "macro columns alternate FS, N from the bottom" if not wrong else wrong[0])

    # Pin sides
    sides = [("west", s["pins_west"]), ("notch", s["pins_notch"]), ("south", s["pins_south"])]
    misplaced = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"] or not pin["place"]:
            continue
        base = name.split("[")[0]
        side = next((side for side, patterns in sides if matches(base, patterns) or matches(name, patterns)), None)
        if side is None:
            misplaced.append(f"{name} belongs to no side")
            continue
        x, y = pin["place"]
        ok = {"west": x <= design["die"][0][0] + units,
              "south": y <= units,
              "notch": abs(x - notch_x) <= units and y >= notch_y}[side]
        counted += 1
        if not ok:
            misplaced.append(f"{name} at ({x / units:.1f}, {y / units:.1f}) is off the {side} edge")
    report.result("pins", not misplaced, f"{counted} signal pins on their interface's edge" if not misplaced
                  else f"{len(misplaced)} pins misplaced, such as {misplaced[0]}")

    # Scan chains, traced through the buffers that repair put on the scan ports
    if design["nets"]:
        net_of = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                net_of[(inst, pin)] = net

        def through_buffers(net, forward):
            frontier, seen = [net], set()
            while frontier:
                net = frontier.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                pins = design["nets"].get(net, [])
                if forward and any(pin == "SCD" for _, pin in pins):
                    return True
                if not forward and any(pin == "Q" and SCAN_FLOP.match(master_of(design, inst)) for inst, pin in pins):
                    return True
                for inst, pin in pins:
                    if not BUFFER.search(master_of(design, inst)):
                        continue
                    if forward and pin == "A":
                        frontier.append(net_of.get((inst, "X"), net_of.get((inst, "Y"))))
                    elif not forward and pin in ("X", "Y"):
                        frontier.append(net_of.get((inst, "A")))
            return False

        chains = 0
        for index in range(s["scan_chains"]):
            head = net_of.get(("PIN", f"{s['scan_in_port']}[{index}]"))
            tail = net_of.get(("PIN", f"{s['scan_out_port']}[{index}]"))
            chains += bool(head and tail and through_buffers(head, True) and through_buffers(tail, False))
        report.result("scan", chains == s["scan_chains"],
                      f"{chains} of {s['scan_chains']} chains run from scan_in to scan_out")
    else:
        report.note("scan", "no nets in the DEF, chains not judged")

    # Routing layers
    top = s["top_signal_layer"]
    ok = s["signal_layers"].endswith(top) and top == "met4"
    report.result("layers", ok, f"signal layers {s['signal_layers']}, top {top}")
    high = sorted(layer for layer in design["signal_layers"] if layer in ("met5",))
    high_pins = [n for n, p in design["pins"].items() if not p["special"] and p["layer"] == "met5"]
    report.result("layers", not high and not high_pins,
                  "no signal wire or pin above met4" if not (high or high_pins)
                  else f"signal metal on met5 ({len(high_pins)} pins)")


def corners_inside(box):
    x1, y1, x2, y2 = box
    inset = 1
    return [(x1 + inset, y1 + inset), (x2 - inset, y1 + inset), (x2 - inset, y2 - inset), (x1 + inset, y2 - inset)]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", help="the floorplan report, for the starting utilization")
    args = parser.parse_args()

    s = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    plan = json.load(open(args.plan)) if args.plan else None
    report = Report()
    check(design, sizes, s, plan, report)
    print(f"check_floorplan: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
