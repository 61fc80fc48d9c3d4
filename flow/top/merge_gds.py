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

# Every cell but the top and the vias is cleared and then drawn from the GDS
# files, so that each is drawn as the kit or the lane's own flow drew it and
# none keeps the LEF's abstract shapes. The lane's GDS holds the kit's cells
# too, drawn alike, so a later file overwrites an earlier one.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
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
