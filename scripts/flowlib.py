import fnmatch
import re
from pathlib import Path

# SETTINGS

def read_settings(path):
    """Read the plain `set name value` lines of flow/settings.tcl."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        line = line.split(";#")[0].strip()
        match = re.match(r"set\s+(\w+)\s+(.+)$", line)
        if not match:
            continue
        name, value = match.groups()
        value = value.strip()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
            continue
        try:
            settings[name] = int(value)
        except ValueError:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


# LEF

def read_lef_sizes(paths):
    """Size and class of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and words[0] == "CLASS":
                sizes[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                sizes[name]["width"] = float(words[1])
                sizes[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def is_block(sizes, master):
    return sizes.get(master, {}).get("class", "").startswith("BLOCK")


# VERILOG NETLIST

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_netlist(path):
    """Modules of a gate netlist: ports in order, widths, and instances (master, name)."""
    modules = {}
    current = None
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    for statement in re.split(r";", text):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        match = re.match(r"module\s+(\S+?)\s*\(", statement)
        if match:
            current = {"ports": [], "widths": {}, "instances": []}
            modules[match.group(1)] = current
            continue
        if current is None:
            continue
        match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if match:
            direction = match.group(1)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    current["widths"][name] = (high, low, direction)
                else:
                    current["widths"][name] = (None, None, direction)
                current["ports"].append(name)
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            current["instances"].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def port_bits(module):
    """Every bit of the module's ports, as the layout names them, with its direction."""
    bits = []
    for name in module["ports"]:
        high, low, direction = module["widths"][name]
        if high is None:
            bits.append((name, direction))
        else:
            step = 1 if high >= low else -1
            for index in range(low, high + step, step):
                bits.append((f"{name}[{index}]", direction))
    return bits


def walk(modules, top, sizes):
    """Cell area under the top, and every block instance with its hierarchical path."""
    area = 0.0
    blocks = []
    unknown = set()

    def visit(name, path):
        nonlocal area
        for master, instance in modules[name]["instances"]:
            full = f"{path}/{instance}" if path else instance
            if master in modules:
                visit(master, full)
            elif master in sizes:
                area += sizes[master]["width"] * sizes[master]["height"]
                if is_block(sizes, master):
                    blocks.append((full, master))
            else:
                unknown.add(master)

    visit(top, "")
    return area, blocks, unknown


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# POLYGONS

def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def polygon_centroid(points):
    area2 = 0.0
    cx = cy = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        cross = x1 * y2 - x2 * y1
        area2 += cross
        cx += (x1 + x2) * cross
        cy += (y1 + y2) * cross
    return cx / (3.0 * area2), cy / (3.0 * area2)


def l_outline(width, height, notch_x, notch_y):
    """An L with its notch at the upper right, counter-clockwise from the origin."""
    return [(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)]


def inside_polygon(x, y, points):
    inside = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y):
            crossing = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
            if x < crossing:
                inside = not inside
    return inside
