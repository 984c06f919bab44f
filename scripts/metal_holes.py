"""Holes in the routing metals under the kit's minimum enclosed area.

Run by KLayout on a routed DEF:
  klayout -zz -r scripts/metal_holes.py -rd def_path=DEF -rd tech_lef=LEF -rd lefs="LEF ..."
    -rd layers=LYT -rd out=TSV

Each metal is merged flat over the whole layout, cells and vias included (on full14,
29 s flat against 78 s hierarchical, single-threaded either way), and every hole
under the rule's area is written to TSV (layer, bounding box and area in um and
um2). A router loop of one net can close such a hole, which the router does not
check and sign-off's DRC fails (m3.7 in full14). The script exits 1 when it cannot
read the DEF or finds no metal in it.
"""
import sys
import pya

# Minimum enclosed area of each routing metal's holes, in um2: rules m1.7, m2.7, m3.7
# and m4.7 of the kit's DRC deck. Met5 has no such rule.
RULES = {"met1": (68, 0.14), "met2": (69, 0.14), "met3": (70, 0.2), "met4": (71, 0.2)}
DATATYPES = (20, 16)  # drawn metal and pins

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + lefs.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_path, options)
if not layout.top_cells():
    print(f"metal holes: no top cell in {def_path}")
    sys.exit(1)
top = layout.top_cells()[0]
units = 1.0 / layout.dbu

found = []
for name, (number, limit) in RULES.items():
    region = pya.Region()
    shapes = 0
    for datatype in DATATYPES:
        index = layout.find_layer(number, datatype)
        if index is not None:
            part = pya.Region(top.begin_shapes_rec(index))
            shapes += part.count()
            region += part
    if shapes == 0:
        print(f"metal holes: no {name} shapes in {def_path}")
        sys.exit(1)
    holes = region.holes().with_area(0, int(limit * units * units), False)
    for polygon in holes.each():
        box = polygon.bbox()
        found.append((name, box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu,
                      box.top * layout.dbu, polygon.area() / (units * units)))
    print(f"metal holes: {name}, {holes.count()} under {limit} um2")

with open(out, "w") as report:
    report.write("layer\tx1\ty1\tx2\ty2\tarea_um2\n")
    for row in found:
        report.write("%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.4f\n" % row)
print(f"metal holes: {len(found)} in {def_path}, listed in {out}")
