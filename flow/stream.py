import pya

# DESIGN
# The DEF is read with its LEFs, and every cell, pad, bond pad and SRAM takes
# its layout from the kit's GDS. Pins and their labels follow the layer map.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.macro_layout_files = cell_layouts.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# Cells of the kit's files that the design does not use come in as extra top
# cells; they go, since the decks read one top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

print(f"STREAM top {top.name} cells {layout.cells()} box {top.dbbox()}")
layout.write(output)
