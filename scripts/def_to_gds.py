import pya

# GDS numbers of the routing layers; pins come out on datatype 16 and drawn metal is 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20

# LAYOUT FROM DEF
technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + lefs.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cells()[0]

# CELL LAYOUTS
# Each LEF abstract is replaced by the cell of that name from the kit's GDS.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    print(f"gds: cells without a layout: {' '.join(missing[:10])}")

# The kit's libraries bring every cell along, and those the design does not use would
# stand as more top cells.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# PINS
# The top's pins are written on the pin datatype only. Sign-off reads drawn metal, so
# each pin shape is copied there, or a wire would seem to stop short of its pin.
copied = 0
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING)
    region = pya.Region(top.shapes(pins))
    top.shapes(drawing).insert(region)
    copied += region.count()

layout.write(out)
print(f"gds: wrote {out}, top cell {top.name}, {copied} pin shapes copied to drawn metal")
