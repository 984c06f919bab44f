#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import statistics
import sys

SRAM_ADDER_W = 5e-3                 # per macro, added by sign-off on top of the table
GATE_ENERGY_J = 27.5e-15            # sdlclkp_4 per cycle with GCLK held low, from the table
QUIET_RATIO = 1e-3                  # data pins below this share of the clock's toggles
BANK_MIN = 8

TREE_KINDS = {"mux", "gate", "buffer", "inverter", "delay"}
AREA_CLASSES = [
    ("logic_same", "logic, as synthesized"),
    ("logic_scan", "logic, scan flop swapped in"),
    ("logic_resized", "logic, resized"),
    ("port", "port buffers"),
    ("clock", "clock tree"),
    ("hold", "hold buffers"),
    ("setup_rebuffer", "setup repair, rebuffer"),
    ("setup_remap", "setup repair, rebuilt logic"),
    ("slew_load", "slew repair, load_slew"),
    ("slew_cap", "slew repair, max_cap"),
    ("slew_fanout", "fanout and wire repair"),
    ("tie", "tie cells split by repair"),
    ("antenna", "antenna diodes"),
    ("antenna_buffer", "antenna repeaters"),
    ("other", "reset trees (other)"),
    ("tap", "tap cells"),
    ("macro", "SRAM macros"),
    ("fill", "fill"),
    ("decap", "decap"),
]
COMBINATIONAL_GROUPS = [
    ("logic", {"logic_same", "logic_scan", "logic_resized", "tie"}),
    ("setup repair buffers", {"setup_rebuffer", "setup_remap"}),
    ("slew and fanout repair", {"slew_load", "slew_cap", "slew_fanout"}),
    ("hold buffers", {"hold"}),
    ("reset trees", {"other"}),
    ("port, antenna and divider buffers", {"port", "antenna", "antenna_buffer", "clock"}),
    ("tap and fill", {"tap", "fill", "decap"}),
]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def open_text(path):
    try:
        return open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_table(path, header):
    rows = []
    with open_text(path) as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        first = next(reader, None)
        if first != header:
            fail(f"{path}: header {first} is not {header}")
        for row in reader:
            if len(row) != len(header):
                fail(f"{path}:{reader.line_num}: {len(row)} columns, {len(header)} expected")
            rows.append(row)
    if not rows:
        fail(f"{path}: no rows")
    return rows


# INPUTS
def read_power(path):
    power = {}
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for number, row in enumerate(read_table(path, header), start=2):
        try:
            values = [float(value) for value in row[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power column is not a number")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: a power column is not finite")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: total is not the sum of its parts")
        if row[0] in power:
            fail(f"{path}:{number}: {row[0]} is listed twice")
        power[row[0]] = (row[1], values)
    return power


def read_groups(path):
    groups = {}
    finished = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
                groups[words[2]] = words[1]
            elif len(words) == 4 and words[0] == "CLOCK":
                continue
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    if not finished:
        fail(f"{path}: no SCRIPT FINISHED line, the grouping did not end")
    return groups


def read_tree(path):
    tree = {}
    header = ["instance", "cell", "domain", "level", "kind", "gate"]
    for row in read_table(path, header):
        name, cell, domain, level, kind, gate = row
        if domain not in ("clk", "clk_h", "clk_q") or not level.isdigit():
            fail(f"{path}: bad domain or level for {name}")
        tree.setdefault(name, (cell, domain, int(level), kind, gate))
    return tree


def read_cells(path):
    cells = {}
    known = {key for key, _ in AREA_CLASSES}
    header = ["instance", "cell", "area_um2", "class", "load", "part"]
    for row in read_table(path, header):
        name, cell, area, area_class, load, part = row
        if area_class not in known:
            fail(f"{path}: unknown class {area_class} of {name}")
        cells[name] = (cell, float(area), area_class, load, part)
    return cells


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open_text(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


# UNITS
def unit_of(name, cells):
    if "/" not in name:
        return "top level"
    top, rest = name.split("/", 1)
    if top.startswith("g_lane["):
        fifo = rest.startswith("u_fifo.") or (cells and cells.get(name, ("",) * 5)[4] == "fifo")
        return f"{top}/u_fifo" if fifo else f"{top} (rest)"
    return top


def owner_of(name, cells):
    # Cells that layout added at the top go to the unit of their nearest load.
    if "/" in name or not cells or name not in cells:
        return unit_of(name, cells)
    _, _, _, load, part = cells[name]
    lane = re.match(r"g_lane\[\d+\]\.u_lane/", load)
    if part == "fifo" and lane:
        return lane.group(0) + "u_fifo"
    if load == "-":
        return "top level"
    return unit_of(load, cells)


def short(cell):
    return cell.split("__")[-1]


def mw(value):
    return f"{value * 1e3:.3f}"


def table(lines, title, header, rows):
    lines.append(f".. csv-table:: {title}")
    lines.append("   :header: " + ", ".join(f'"{item}"' for item in header))
    lines.append("")
    for row in rows:
        lines.append("   " + ", ".join(f'"{item}"' for item in row))
    lines.append("")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--power", default="build/signoff/full/power/instances.tsv")
    parser.add_argument("--clocks", default="build/signoff/full/power/clocks.log")
    parser.add_argument("--tree", required=True)
    parser.add_argument("--cells")
    parser.add_argument("--activity")
    parser.add_argument("--hold")
    parser.add_argument("--macros", type=int, default=14)
    args = parser.parse_args()

    power = read_power(args.power)
    groups = read_groups(args.clocks)
    tree = read_tree(args.tree)
    cells = read_cells(args.cells) if args.cells else None
    activity = read_activity(args.activity) if args.activity else None

    for name in groups:
        if name not in power:
            fail(f"{args.clocks}: {name} is not in {args.power}")

    # CLASSES
    classed = {}
    for name, (cell, values) in power.items():
        group = groups.get(name)
        if "sram" in cell:
            kind = ("sram",)
        elif group == "sequential":
            if name not in tree or tree[name][3] != "register":
                fail(f"register {name} is reached by no clock walk")
            kind = ("register", tree[name][1])
        elif group == "clock":
            if name not in tree or tree[name][3] not in TREE_KINDS:
                fail(f"clock cell {name} ({short(cell)}) is on no tree of the walk")
            kind = ("tree", tree[name][1], tree[name][2])
        elif name in tree and tree[name][3] in TREE_KINDS:
            fail(f"tree cell {name} is not in the clock group of {args.clocks}")
        elif cells is not None:
            if name not in cells:
                fail(f"{name} is in no row of {args.cells}")
            area_class = cells[name][2]
            label = next((label for label, members in COMBINATIONAL_GROUPS if area_class in members), None)
            if label is None:
                fail(f"cannot class {name} ({area_class})")
            kind = ("combinational", label)
        else:
            kind = ("combinational", "all")
        classed[name] = (cell, values, kind)

    # CLOCK PIN ENERGY
    # Flops whose data, scan and enable pins barely toggle spend their internal power on
    # the clock pin, so their energy per cycle stands for the clock pin of their master.
    pin_energy = {}
    clock_rate = {}
    if activity:
        samples = collections.defaultdict(list)
        busy = collections.defaultdict(list)
        for name, (cell, values, kind) in classed.items():
            if kind[0] != "register":
                continue
            key = name.replace("/", ".")
            clock = activity.get(key + ".CLK", (0.0, 0.0))[0]
            clock_rate[name] = clock / 2
            if clock <= 0:
                continue
            data = max(activity.get(f"{key}.{pin}", (0.0, 0.0))[0] for pin in ("D", "Q", "SCD", "DE", "SCE"))
            if data < QUIET_RATIO * clock:
                samples[cell].append(values[0] / (clock / 2))
            busy[cell].append(values[0] / (clock / 2))
        for cell, energies in samples.items():
            pin_energy[cell] = statistics.median(energies)
        # A master with no quiet flop takes its family's figure, or else the least energy
        # of its own flops, which bounds its clock pin from above.
        for name, (cell, values, kind) in classed.items():
            if kind[0] == "register" and cell not in pin_energy:
                family = re.sub(r"_\d+$", "", cell)
                near = [energy for other, energy in pin_energy.items() if other.startswith(family + "_")]
                if not near:
                    near = busy.get(cell)
                if not near:
                    fail(f"no clocked flop of {short(cell)} to measure the clock pin")
                pin_energy[cell] = min(near)

    def clock_pin_power(name):
        cell, values, kind = classed[name]
        return min(values[0], pin_energy[cell] * clock_rate[name])

    lines = []

    # POWER BY CLASS
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = collections.Counter()
    for name, (cell, values, kind) in classed.items():
        key = kind[:2] if kind[0] in ("tree", "combinational") else kind[:1]
        counts[key] += 1
        for index in range(4):
            sums[key][index] += values[index]
    rows = []
    table_total = [0.0] * 4

    def add_row(label, key):
        part = sums.get(key, [0.0] * 4)
        rows.append([label, counts[key]] + [mw(value) for value in part])
        for index in range(4):
            table_total[index] += part[index]

    add_row("registers", ("register",))
    if activity:
        pins = sum(clock_pin_power(name) for name, item in classed.items() if item[2][0] == "register")
        rows.append(["of which clock pins (estimate)", "", mw(pins), "", "", mw(pins)])
    for domain in ("clk", "clk_h", "clk_q"):
        add_row(f"clock tree, {domain}", ("tree", domain))
    if cells is not None:
        for label, _ in COMBINATIONAL_GROUPS:
            add_row(f"combinational, {label}", ("combinational", label))
    else:
        add_row("combinational", ("combinational", "all"))
    add_row("SRAM (Liberty)", ("sram",))
    rows.append(["table total", len(classed)] + [mw(value) for value in table_total])
    adder = SRAM_ADDER_W * args.macros
    rows.append([f"SRAM adder of sign-off ({args.macros} x 5 mW)", "", "", "", "", mw(adder)])
    rows.append(["sign-off total", "", "", "", "", mw(table_total[3] + adder)])
    table(lines, "Power by class (mW)", ["Class", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)

    # CLOCK TREE BY LEVEL
    levels = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, collections.Counter()])
    for name, (cell, values, kind) in classed.items():
        if kind[0] != "tree":
            continue
        entry = levels[(kind[1], kind[2])]
        entry[0] += 1
        entry[1] += values[0]
        entry[2] += values[1]
        entry[3] += values[3]
        entry[4][tree[name][3]] += 1
    rows = []
    for (domain, level), (count, internal, switching, total, kinds) in sorted(levels.items()):
        mix = " ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds))
        rows.append([domain, level, count, mix, mw(internal), mw(switching), mw(total)])
    table(lines, "Clock tree by domain and level (mW)",
          ["Domain", "Level", "Cells", "Kinds", "Internal", "Switching", "Total"], rows)

    sinks = collections.Counter()
    for name, item in tree.items():
        if item[3] in ("register", "macro"):
            sinks[(item[1], item[4])] += 1
    rows = [[domain, gate, count] for (domain, gate), count in sorted(sinks.items())]
    table(lines, "Clocked cells by domain and gate", ["Domain", "Gate", "Cells"], rows)

    # REGISTER CLOCK PINS
    if activity:
        by_master = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name, (cell, values, kind) in classed.items():
            if kind[0] != "register":
                continue
            entry = by_master[cell]
            entry[0] += 1
            entry[1] += values[0]
            entry[2] += clock_pin_power(name)
        rows = [[short(cell), count, f"{pin_energy[cell] * 1e15:.1f}", mw(internal), mw(pins)]
                for cell, (count, internal, pins) in sorted(by_master.items())]
        table(lines, "Register internal power and clock pins by master",
              ["Master", "Flops", "Clock pin fJ per cycle", "Internal (mW)", "Clock pins (mW)"], rows)

    # POWER BY UNIT
    columns = ["registers", "clock tree", "combinational", "layout cells", "SRAM"]
    units = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    for name, (cell, values, kind) in classed.items():
        unit = owner_of(name, cells)
        if kind[0] == "register":
            column = "registers"
        elif kind[0] == "tree":
            column = "clock tree"
            unit = unit_of(name, cells) if "/" in name else "clock trees (top)"
        elif kind[0] == "sram":
            column = "SRAM"
            unit = unit_of(name, cells)
        else:
            column = "combinational" if "/" in name else "layout cells"
        if kind[0] == "combinational" and kind[1] == "tap and fill":
            unit = "tap and fill"
        units[unit][column] += values[3]
    rows = sorted(units.items(), key=lambda item: -sum(item[1].values()))
    table(lines, "Power by unit and class (mW)", ["Unit"] + [column.capitalize() for column in columns] + ["Total"],
          [[unit] + [mw(part[column]) for column in columns] + [mw(sum(part.values()))] for unit, part in rows])

    if cells is None:
        write(args.output, lines)
        return

    # AREA BY CLASS
    area = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, cell_area, area_class, load, part) in cells.items():
        area[area_class][0] += 1
        area[area_class][1] += cell_area
    rows = [[label, area[key][0], f"{area[key][1]:.0f}"] for key, label in AREA_CLASSES if key in area]
    standard = sum(area[key][1] for key, _ in AREA_CLASSES if key not in ("macro", "fill", "decap"))
    rows.append(["standard cells", "", f"{standard:.0f}"])
    rows.append(["standard cells without taps", "", f"{standard - area['tap'][1]:.0f}"])
    table(lines, "Area by class (um2)", ["Class", "Cells", "Area"], rows)

    # AREA BY UNIT
    groups_of_class = {member: label for label, members in COMBINATIONAL_GROUPS for member in members}
    groups_of_class["clock"] = "clock tree"
    area_columns = ["registers", "logic", "setup repair buffers", "slew and fanout repair", "hold buffers",
                    "clock tree", "reset trees", "port, antenna and divider buffers"]
    unit_area = collections.defaultdict(lambda: dict.fromkeys(area_columns, 0.0))
    for name, (cell, cell_area, area_class, load, part) in cells.items():
        if area_class in ("tap", "fill", "decap", "macro"):
            continue
        item = classed.get(name)
        if item and item[2][0] == "register":
            column = "registers"
        elif item and item[2][0] == "tree":
            column = "clock tree"
        else:
            column = groups_of_class[area_class]
        unit = owner_of(name, cells)
        if column == "clock tree" and "/" not in name:
            unit = "clock trees (top)"
        unit_area[unit][column] += cell_area
    rows = sorted(unit_area.items(), key=lambda item: -sum(item[1].values()))
    table(lines, "Standard-cell area by unit and class (um2, taps left out)",
          ["Unit"] + [column.capitalize() for column in area_columns] + ["Total"],
          [[unit] + [f"{part[column]:.0f}" for column in area_columns] + [f"{sum(part.values()):.0f}"]
           for unit, part in rows])

    # FLOP MASTERS
    masters = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (cell, values, kind) in classed.items():
        if kind[0] != "register":
            continue
        entry = masters[cell]
        entry[0] += 1
        entry[1] += "/u_fifo.entry[" in name
        entry[2] += cells[name][1]
        entry[3] += values[3]
    rows = [[short(cell), count, fifo, f"{cells_area / count:.2f}", f"{cells_area:.0f}", mw(total)]
            for cell, (count, fifo, cells_area, total) in sorted(masters.items())]
    table(lines, "Flop masters", ["Master", "Flops", "Lane FIFO entries", "um2 each", "um2", "mW"], rows)

    # ENABLE FLOPS
    # An enable flop bank is recognized by the activity of its DE pin, which every flop of
    # the bank shares. Gated, a bank clocks on the cycles its enable is high.
    if activity:
        banks = collections.defaultdict(list)
        for name, (cell, values, kind) in classed.items():
            if kind[0] != "register" or "sedfxtp" not in cell:
                continue
            enable = activity.get(name.replace("/", ".") + ".DE", (0.0, 0.0))
            banks[(unit_of(name, cells), enable)].append(name)
        by_unit = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
        sdf_energy = pin_energy.get("sky130_fd_sc_hd__sdfxtp_1", 0.0)
        for (unit, (rate, duty)), members in banks.items():
            entry = by_unit[unit]
            entry[0] += len(members)
            pins = sum(clock_pin_power(name) for name in members)
            entry[3] += pins
            if len(members) < BANK_MIN:
                entry[5] += pins
                continue
            entry[1] += 1
            entry[2] += len(members)
            cycles = max(clock_rate[name] for name in members)
            entry[4] += pins
            entry[5] += len(members) * sdf_energy * cycles * duty + GATE_ENERGY_J * cycles
        rows = sorted(by_unit.items(), key=lambda item: -(item[1][3] - item[1][5]))
        table(lines, f"Enable flops by unit, banks of {BANK_MIN} or more gated (mW)",
              ["Unit", "Enable flops", "Banks", "Flops in banks", "Clock pins now", "Clock pins of banks",
               "Clock pins gated", "Saving"],
              [[unit, total, count, flops, mw(now), mw(banked), mw(after), mw(now - after)]
               for unit, (total, count, flops, now, banked, after) in rows])

    # HOLD BUFFERS BY MODE
    if args.hold:
        header = ["instance", "master", "area_um2", "launch", "capture", "mode", "startpoint", "endpoint"]
        modes = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for row in read_table(args.hold, header):
            if row[0] not in power:
                fail(f"hold buffer {row[0]} is not in {args.power}")
            entry = modes[row[5]]
            entry[0] += 1
            entry[1] += float(row[2])
            entry[2] += power[row[0]][1][3]
        table(lines, "Hold buffers by mode", ["Mode", "Buffers", "um2", "mW"],
              [[mode, count, f"{cell_area:.0f}", mw(total)] for mode, (count, cell_area, total) in sorted(modes.items())])

    write(args.output, lines)


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
