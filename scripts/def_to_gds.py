import pya

# LAYOUT FROM DEF
technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + lefs.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_path, options)

# CELL LAYOUTS
# Each LEF abstract is replaced by the cell of that name from the kit's GDS.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    print(f"gds: cells without a layout: {' '.join(missing[:10])}")
layout.write(out)
print(f"gds: wrote {out}, top cell {layout.top_cells()[0].name}")
