import sys

import pya

# SETTINGS
# Passed with klayout -rd: def_file, gds_file, lyt (the platform's technology
# file, for its layer map), lef_files and cell_gds (space-separated lists).
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology file names its LEF relative to the DEF's folder, so the LEF
# list is given with absolute paths instead.
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 1

# ROUTED DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell of the DEF that the kit draws takes its drawn layout and stays an
# instance. Vias keep the DEF's geometry. The fakerams have no drawn layout,
# so they stay empty instances, as in the kit's own flow: their LEF abstract
# puts signal pins 24 nm from the ends of their own supply stripes, which
# would read as spacing faults of the block.
library = pya.Layout()
for path in cell_gds.split():
    library.read(path)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.name.startswith("fakeram"):
            cell.clear()
        elif not cell.name.startswith("VIA") and cell.is_empty():
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print("gds_merge: no layout for " + ", ".join(sorted(set(missing))))
    sys.exit(1)

# PIN SHAPES
# Block pins are drawn on the pin datatype only. They are copied to the
# drawing datatype too, so that a wire from the top meets metal.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = layout.layer(info.layer, 0)
    top.shapes(drawing).insert(top.shapes(index))

layout.write(gds_file)
print("gds_merge: wrote %s with %d cells" % (gds_file, layout.cells()))
