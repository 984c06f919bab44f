#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

from flowlib import (
    l_outline, matches, natural_key, polygon_area, polygon_centroid, port_bits,
    read_lef_sizes, read_netlist, read_settings, walk,
)

# Half the length of the least pin the placer draws on each layer, so that a pin's
# centre lies that far inside the outline.
PIN_HALF = {"met2": 0.245, "met3": 0.4}

# The router takes the notch for a wide obstruction, so pins keep wide met3 spacing from it.
NOTCH_SETBACK = 0.5

UNITS = {
    "staging": "u_staging",
    "xlate_cache": "u_xlate_cache",
    "hole_map": "u_hole_map",
}


def snap(value, pitch, offset=0.0):
    return offset + round((value - offset) / pitch) * pitch


def grid(value):
    return round(value * 200) / 200.0


# OUTLINE

def fixed_outline(total_area, s):
    """The frozen L: bounding box and inner corner from the settings, snapped to sites and rows."""
    mx, my = s["core_margin_x"], s["core_margin_y"]
    width = 2 * mx + round((s["die_width"] - 2 * mx) / s["site_width"]) * s["site_width"]
    height = 2 * my + round((s["die_height"] - 2 * my) / s["row_height"]) * s["row_height"]
    notch_x = 2 * mx + round((s["notch_x"] - 2 * mx) / s["site_width"]) * s["site_width"]
    notch_y = 2 * my + round((s["notch_y"] - 2 * my) / s["row_height"]) * s["row_height"]
    die = l_outline(width, height, notch_x, notch_y)
    core = [(mx, my), (width - mx, my), (width - mx, notch_y - my),
            (notch_x - mx, notch_y - my), (notch_x - mx, height - my), (mx, height - my)]
    outline = {"width": grid(width), "height": grid(height), "notch_x": grid(notch_x),
               "notch_y": grid(notch_y), "die": [(grid(x), grid(y)) for x, y in die],
               "core": [(grid(x), grid(y)) for x, y in core]}
    outline["core_area"] = polygon_area(outline["core"])
    outline["utilization"] = total_area / outline["core_area"]
    return outline


# MACROS

def lift_to_top_rule(y, height, s):
    """Raise a macro until its top edge sits just above a multiple of the routing pitch."""
    pitch, offset, tolerance = s["macro_top_pitch"], s["macro_top_offset"], s["macro_top_tolerance"]
    top = y + height
    remainder = (top - offset) % pitch
    if remainder > pitch - tolerance / 2 or remainder < tolerance / 2:
        return grid(y)
    return grid(y + (pitch - remainder))


def place_macros(outline, sizes, blocks, s):
    """Staging and translation cache stack on the west edge, hole map on the south edge.

    Rows count up from the south strip. In each column the bottom macro is flipped (MX),
    and orientation alternates upwards, so that write ports (pins on the macro's bottom
    edge at R0) of a pair face one channel and read ports face the next."""
    core = outline["core"]
    core_lx, core_ly = core[0]
    core_ux = core[1][0]
    channel, strip = s["macro_channel"], s["south_strip"]

    by_unit = {key: sorted((path for path, master in blocks if re.split(r"[/.]", path)[0] == unit), key=natural_key)
               for key, unit in UNITS.items()}
    master_of = dict(blocks)

    slots = {}
    columns = 2

    # WEST STACK
    stack = by_unit["xlate_cache"] + by_unit["staging"]
    stack_master = master_of[stack[0]]
    width, height = sizes[stack_master]["width"], sizes[stack_master]["height"]
    x_west = core_lx + s["west_strip"]
    x_columns = [x_west, grid(snap(x_west + width + channel, s["site_width"], core_lx))]
    y = core_ly + strip
    rows = math.ceil(len(stack) / columns)
    row_y = []
    for row in range(rows):
        y = lift_to_top_rule(y, height, s)
        row_y.append(y)
        y = y + height + channel
    for index, path in enumerate(stack):
        row, column = divmod(index, columns)
        orient = "MX" if row % 2 == 0 else "R0"
        slots[path] = (x_columns[column], row_y[row], orient)

    # HOLE MAP
    hole = by_unit["hole_map"]
    if not hole:
        return slots, by_unit
    hole_master = master_of[hole[0]]
    hole_width, hole_height = sizes[hole_master]["width"], sizes[hole_master]["height"]
    y = lift_to_top_rule(core_ly + strip, hole_height, s)
    x = core_ux - hole_width
    for path in reversed(hole):
        slots[path] = (grid(snap(x, s["site_width"], core_lx)), y, "MX")
        x = x - hole_width - channel

    return slots, by_unit


def check_macros(outline, sizes, slots, master_of, s):
    problems = []
    boxes = []
    for path, (x, y, _) in slots.items():
        master = master_of[path]
        boxes.append((path, x, y, x + sizes[master]["width"], y + sizes[master]["height"]))
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            gap_x = max(b[1] - a[3], a[1] - b[3])
            gap_y = max(b[2] - a[4], a[2] - b[4])
            if max(gap_x, gap_y) < s["macro_channel_min"]:
                problems.append(f"{a[0]} and {b[0]} are {max(gap_x, gap_y):.1f} um apart")
        if a[3] > outline["core"][1][0] or a[4] > outline["core"][4][1]:
            problems.append(f"{a[0]} leaves the core")
        if a[3] > outline["notch_x"] and a[4] > outline["notch_y"]:
            problems.append(f"{a[0]} reaches into the notch")
    return problems, boxes


# PINS

def spread(names, windows, pitch, offset):
    """Spread pins evenly over windows (lo, hi) along one edge, on the layer's tracks."""
    total = sum(hi - lo for lo, hi in windows)
    if not names:
        return []
    step = total / len(names)
    places = []
    position = step / 2
    for name in names:
        covered = 0.0
        for lo, hi in windows:
            if position <= covered + (hi - lo):
                places.append((name, snap(lo + position - covered, pitch, offset)))
                break
            covered += hi - lo
        position += step
    return places


def place_pins(outline, boxes, bits, s):
    clearance = s["pin_edge_clearance"]
    core = outline["core"]
    core_lx, core_ly = core[0]
    names = [name for name, _ in bits]

    def group(patterns):
        chosen = [name for name in names if matches(name.split("[")[0], patterns) or matches(name, patterns)]
        return sorted(chosen, key=natural_key)

    # The read master faces the cache rows, the write master the staging rows; the
    # edge is split in the channel between them.
    stack = [b for b in boxes if re.split(r"[/.]", b[0])[0] in ("u_xlate_cache", "u_staging")]
    staging_bottom = min(b[2] for b in stack if b[0].startswith("u_staging"))
    cache_top = max(b[4] for b in stack if b[0].startswith("u_xlate_cache"))
    split = (staging_bottom + cache_top) / 2
    read_windows = [(core_ly + clearance, split - clearance / 2)]
    write_windows = [(split + clearance / 2, outline["height"] - core_ly - clearance)]

    read_names = group(["m_axi_rd_*"])
    write_names = group(["m_axi_wr_*"])
    half = len(write_names) // 2
    write_names = write_names[:half] + group(["clk_h_out"]) + write_names[half:]

    places = []
    layer_h, layer_v = s["pin_layer_horizontal"], s["pin_layer_vertical"]
    for name, y in spread(read_names, read_windows, 0.68, 0.34) + spread(write_names, write_windows, 0.68, 0.34):
        places.append((name, layer_h, PIN_HALF[layer_h], y, "west"))

    notch_names = group(s["pins_notch"])
    notch_window = [(outline["notch_y"] + clearance, outline["height"] - clearance)]
    for name, y in spread(notch_names, notch_window, 0.68, 0.34):
        places.append((name, layer_h, outline["notch_x"] - PIN_HALF[layer_h] - NOTCH_SETBACK, y, "notch"))

    # South edge: events and clk_q_out east of the clock pin, test and resets after them,
    # or west of the clock pin if the east side cannot hold them. Pins under a macro's
    # south edge, or beside the SRAM column's corner, crowd the strips there, so the east
    # group ends short of the hole map and its pitch shrinks to fit, down to
    # south_pin_pitch_min.
    clock_x = snap(s["clock_pin_x"] * outline["width"], 0.46, 0.23)
    places.append(("clk", layer_v, clock_x, PIN_HALF[layer_v], "south"))
    stack_east = max(b[3] for b in stack)
    south_macros = [b[1] for b in boxes if b[1] > clock_x and b[2] < core_ly + 2 * s["south_strip"]]
    east_end = min(south_macros) - clearance if south_macros else outline["width"] - clearance
    west_names = group(["scan_in*", "scan_out*", "test_mode", "scan_en", "por_n", "mac_rst_n", "pcie_rst_n", "mgmt_rst_n"])
    east_names = group(["clk_q_out"]) + group(["evt_*"])
    pitch, least = s["south_pin_pitch"], s["south_pin_pitch_min"]
    west_room = clock_x - stack_east - 2 * clearance
    east_room = east_end - clock_x - clearance
    if east_room >= least * (len(east_names) + len(west_names)) or west_room < least * len(west_names):
        east_names = east_names + west_names
        west_names = []
    east_pitch = max(least, min(pitch, east_room / max(1, len(east_names))))
    for name, x in spread(west_names, [(clock_x - clearance - min(west_room, pitch * len(west_names)), clock_x - clearance)],
                          0.46, 0.23):
        places.append((name, layer_v, x, PIN_HALF[layer_v], "south"))
    for name, x in spread(east_names, [(clock_x + clearance, clock_x + clearance + east_pitch * len(east_names))],
                          0.46, 0.23):
        places.append((name, layer_v, x, PIN_HALF[layer_v], "south"))

    placed = {p[0] for p in places}
    missing = [name for name in names if name not in placed]
    return places, missing


# OUTPUT

def tcl_points(points):
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


def write_tcl(path, outline, slots, by_unit, places, clock_root, s):
    lines = []
    lines.append("# OUTLINE")
    lines.append(f"initialize_floorplan -site {s['site']} \\")
    lines.append(f"  -die_area {{{tcl_points(outline['die'])}}} \\")
    lines.append(f"  -core_area {{{tcl_points(outline['core'])}}}")
    lines.append("")
    lines.append("# MACRO SLOTS")
    for key, unit in UNITS.items():
        entries = " ".join(f"{{{slots[p][0]:.3f} {slots[p][1]:.3f} {slots[p][2]}}}" for p in by_unit[key])
        lines.append(f"set macro_slots({unit}) {{{entries}}}")
    lines.append("")
    lines.append("# CLOCK ROOT")
    lines.append(f"set clock_root_location {{{clock_root[0]:.2f} {clock_root[1]:.2f}}}")
    lines.append("")
    lines.append("# PINS")
    lines.append("set pin_places {")
    for name, layer, x, y, _ in places:
        lines.append(f"  {{{{{name}}} {layer} {x:.3f} {y:.3f}}}")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the L outline, macro slots and pin places.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="oswego_zcp")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    s = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    modules = read_netlist(args.netlist)
    area, blocks, unknown = walk(modules, args.top, sizes)
    if unknown:
        print(f"floorplan: cells without a LEF view: {' '.join(sorted(unknown))}", file=sys.stderr)
        return 1
    macro_area = sum(sizes[m]["width"] * sizes[m]["height"] for _, m in blocks)

    # The west stack needs six rows of macros with their channels.
    stack_rows = math.ceil(sum(1 for path, _ in blocks if re.split(r"[/.]", path)[0] in ("u_staging", "u_xlate_cache")) / 2)
    stack_master = next((m for p, m in blocks if re.split(r"[/.]", p)[0] == "u_staging"), None)
    outline = fixed_outline(area, s)
    problems = []
    if stack_master:
        stack_height = stack_rows * (sizes[stack_master]["height"] + s["macro_channel"] + s["macro_top_pitch"])
        least = stack_height + s["south_strip"] + 2 * s["core_margin_y"] + s["macro_channel"]
        if outline["height"] < least:
            problems.append(f"the outline is {outline['height']:.1f} um high and the macro stack needs {least:.1f}")
    high = s["core_utilization"] + s["utilization_tolerance"]
    if not s["utilization_min"] <= outline["utilization"] <= high:
        problems.append(f"the netlist fills {100 * outline['utilization']:.1f}% of the frozen L core, "
                        f"against {100 * s['utilization_min']:.1f} to {100 * high:.1f}%")
    slots, by_unit = place_macros(outline, sizes, blocks, s)
    master_of = dict(blocks)
    macro_problems, boxes = check_macros(outline, sizes, slots, master_of, s)
    problems += macro_problems
    places, missing = place_pins(outline, boxes, port_bits(modules[args.top]), s)
    if missing:
        problems.append(f"ports in no pin group: {' '.join(missing[:8])}")

    centroid = polygon_centroid(outline["core"])
    clock_root = (s["clock_root_x"] * outline["width"], s["clock_root_y"] * outline["height"])
    staging_y = [slots[p][1] for p in by_unit["staging"]]
    staging_top = max(slots[p][1] + sizes[master_of[p]]["height"] for p in by_unit["staging"])
    if not min(staging_y) < outline["notch_y"] < staging_top:
        problems.append("the staging array does not span the inner corner's height")

    write_tcl(args.tcl, outline, slots, by_unit, places, clock_root, s)
    report = {
        "cell_area_um2": round(area - macro_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_area_um2": round(outline["core_area"], 1),
        "utilization": round(outline["utilization"], 4),
        "width_um": outline["width"],
        "height_um": outline["height"],
        "notch_um": [outline["notch_x"], outline["notch_y"]],
        "die": outline["die"],
        "core": outline["core"],
        "centroid_um": [round(c, 2) for c in centroid],
        "clock_root_um": [round(c, 2) for c in clock_root],
        "macros": {p: {"x": x, "y": y, "orient": o, "master": master_of[p]} for p, (x, y, o) in slots.items()},
        "pins": {name: side for name, _, _, _, side in places},
        "problems": problems,
    }
    with open(args.json, "w") as handle:
        json.dump(report, handle, indent=1)

    print(f"floorplan: {area / 1e6:.3f} mm2 of cells and macros, box {outline['width']:.2f} x "
          f"{outline['height']:.2f} um, L core {outline['core_area'] / 1e6:.3f} mm2, "
          f"utilization {100 * outline['utilization']:.1f}%")
    for problem in problems:
        print(f"floorplan: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
