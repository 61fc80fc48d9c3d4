import pya

# Macros are read as empty cells from the DEF and filled from the GDS files
# by name, so each cell is drawn as the kit or the lane's own flow drew it.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cells()[0]
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        layout.delete_cell(cell.cell_index())

# A cell drawn in two files (the lane's GDS holds the kit's cells too) is
# taken from the first, so that no shape is doubled.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    layout.read(path, merge_options)

empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
for name in empty:
    print(f"no GDS for cell {name}: it stays empty")

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)
output.write(out)
print(f"wrote {out}")
