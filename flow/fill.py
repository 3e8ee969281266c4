import pya

# Fill for the density rules, added in tiles to the design's top cell. Each
# layer is filled only inside the seal ring and clear of what is drawn on it;
# the front-end layers are also kept out of every cell, pad and SRAM.

layout = pya.Layout()
layout.read(design_gds)
top = layout.top_cell()
dbu = layout.dbu


def layer(number, datatype):
    return layout.layer(number, datatype)


def microns(value):
    return int(round(value / dbu))


def drawn(number, datatype, skip_cells, keep_cells=()):
    shapes = pya.RecursiveShapeIterator(layout, top, layer(number, datatype))
    for pattern in skip_cells:
        shapes.unselect_cells(pattern)
    for pattern in keep_cells:
        shapes.select_cells(pattern)
    return pya.Region(shapes)


# A tile is placed wherever its shapes lie inside the region, on a raster of
# the given pitch from the given origin.
def add_fill(name, region, boxes, pitch_x, pitch_y, origin=(0.0, 0.0)):
    cell = layout.create_cell(name)
    for (number, datatype), (x0, y0, x1, y1) in boxes:
        cell.shapes(layer(number, datatype)).insert(pya.Box(microns(x0), microns(y0), microns(x1), microns(y1)))
    footprint = cell.bbox()
    top.fill_region(region, cell.cell_index(), footprint, pya.Vector(microns(pitch_x), 0), pya.Vector(0, microns(pitch_y)),
                    pya.Point(microns(origin[0]), microns(origin[1])), None, pya.Vector(0, 0), None, footprint)
    area = 0.0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            area += instance.size()
    print(f"FILL {name} {int(area)} tiles")


# INSIDE THE SEAL RING
# The ring's outline is taken from its EdgeSeal layer, and fill keeps clear
# of its inner edge.
seal_clearance = 3.0
seal = drawn(39, 0, [])
holes = seal.holes()
inner = (holes if not holes.is_empty() else pya.Region(seal.bbox())).sized(-microns(seal_clearance))

# INSTANCE OUTLINES
cells = pya.Region()
logic = pya.Region()
large = pya.Region()
srams = pya.Region()
rows = pya.Box()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") or name.startswith("RM_IHPSG13") or name.startswith("bondpad"):
        box = instance.bbox()
        cells.insert(box)
        if not name.startswith("sg13g2_fill"):
            logic.insert(box)
        if name.startswith("RM_IHPSG13"):
            srams.insert(box)
        if name.startswith("sg13g2_") and not ("IOPad" in name or "Corner" in name or "Filler" in name):
            rows += box
        if not name.startswith("sg13g2_fill") and (name.startswith("RM_") or name.startswith("bondpad")
                                                    or "IOPad" in name or "Corner" in name or "Filler" in name):
            large.insert(box)
cells.merge()
logic.merge()
large.merge()
kit_cells = ["sg13g2_*", "RM_IHPSG13*", "bondpad*"]

# METAL1
# The cells' own Metal1 sits inside their outlines, which the fill keeps clear
# of; fill cells hold only the rails, which are drawn in the top cell, so
# Metal1 fill also goes between the rails of the fill cells.
# In the rows narrow tiles keep to the row pitch, so that one lands between
# each pair of rails in a run of fill cells; outside the rows the tiles are
# square and dense.
metal1_spacing = 0.5            # over the 0.42 um of MFil.c
row_height = 3.78
row_tile = (1.2, 2.2)
row_gap = 0.6
metal1_box = 2.6
metal1_gap = 0.5
keep_out = drawn(8, 0, kit_cells, ["sg13g2_fill*"]).sized(microns(metal1_spacing)) + logic.sized(microns(metal1_spacing))
keep_out += large.sized(microns(metal1_spacing))
core = pya.Region(rows)
add_fill("fill_Metal1_rows", (inner & core) - keep_out, [((8, 22), (0, 0, row_tile[0], row_tile[1]))],
         row_tile[0] + row_gap, row_height, (0.0, rows.bottom * dbu + (row_height - row_tile[1]) / 2))
add_fill("fill_Metal1", inner - core - keep_out, [((8, 22), (0, 0, metal1_box, metal1_box))],
         metal1_box + metal1_gap, metal1_box + metal1_gap)

# SMALL TILES IN THE CORE
# The wires and the cells' own Metal1 leave too little room in the core for
# the tiles above to reach the 25% of MnFil.h in every 800 um window. A second
# pass puts 1 um squares, as the kit's own fill uses, into what is left: on
# Metal1 also inside the cells, clear of their drawn Metal1, and on each layer
# clear of the tiles already placed by the same gap.
small_box = 1.0
small_gap = 0.5                 # to other fill, over the 0.42 um the kit's fill keeps
small_spacing = 0.5             # to drawn metal, over the 0.42 um of MFil.c


def add_small_fill(name, number, keep_out):
    placed = drawn(number, 22, [])
    region = (inner & core) - keep_out - placed.sized(microns(small_gap))
    add_fill(f"fill_{name}_small", region, [((number, 22), (0, 0, small_box, small_box))],
             small_box + small_gap, small_box + small_gap)


# STRIPS IN THE CORE
# Between vertical wires the squares leave channels of 1 to 2.8 um, which held
# most of the free Metal2 in the thinnest core window. What is still free
# after the squares is filled with its own outline, cut by lanes into pieces
# of at most 4.5 um, so that MFil.a2 holds; parts under 1 um wide are
# dropped, and every piece keeps the same gap to drawn metal and other fill,
# also to the ring's tiles outside the core, which come later.
strip_piece = 4.5
strip_lane = 0.5
strip_width = 1.0


def add_strip_fill(name, number, keep_out):
    placed = drawn(number, 22, [])
    region = (inner & core.sized(-microns(small_gap))) - keep_out - placed.sized(microns(small_gap))
    lanes = pya.Region()
    pitch = microns(strip_piece + strip_lane)
    box = region.bbox()
    for x in range(box.left // pitch * pitch - microns(strip_lane), box.right + pitch, pitch):
        lanes.insert(pya.Box(x, box.bottom, x + microns(strip_lane), box.top))
    for y in range(box.bottom // pitch * pitch - microns(strip_lane), box.top + pitch, pitch):
        lanes.insert(pya.Box(box.left, y, box.right, y + microns(strip_lane)))
    half = microns(strip_width / 2)
    pieces = (region - lanes).sized(-half).sized(half).merged()

    # Two parts that the opening leaves corner to corner merge with a neck,
    # or end a few nm apart, so every piece with a width or space flaw goes.
    flaws = pieces.width_check(microns(strip_width)).polygons(1) + pieces.space_check(microns(small_gap)).polygons(1)
    pieces = pieces.not_interacting(flaws)
    top.shapes(layer(number, 22)).insert(pieces)
    print(f"FILL fill_{name}_strips {pieces.count()} pieces")


keep_out = (drawn(8, 0, []) + drawn(8, 2, [])).sized(microns(small_spacing)) + large.sized(microns(small_spacing))
keep_out += drawn(8, 23, []) + drawn(26, 0, []).sized(microns(1.0))
add_small_fill("Metal1", 8, keep_out)

# METAL2 TO METAL5
# Wires and vias of the top cell are drawn on each layer; over the cells these
# layers are free, and the SRAMs hold no Metal5. The density windows of the
# kit's rules are 800 um wide, so the core, where the wires take much room,
# gets dense tiles of its own, and the pad ring margin lighter ones that keep
# the global density under its 60%. Each entry gives the tile, the gap
# between tiles and the distance to drawn metal, over the 0.42 um of MFil.c;
# every tile stays under the 5 um of MFil.a2.
core_fill = (2.8, 0.5, 0.5)
ring_fill = {
    "Metal2": (10, 2.8, 0.5, 0.5),
    "Metal3": (30, 2.0, 1.2, 1.0),
    "Metal4": (50, 2.0, 1.2, 1.0),
    "Metal5": (67, 2.0, 1.2, 1.0),
}
for name, (number, metal_box, metal_gap, metal_spacing) in ring_fill.items():
    blocks = large - srams if name == "Metal5" else large
    wires = drawn(number, 0, kit_cells)
    core_box, core_gap, core_spacing = core_fill
    keep_out = wires.sized(microns(core_spacing)) + blocks.sized(microns(core_spacing))
    add_fill(f"fill_{name}_core", (inner & core) - keep_out, [((number, 22), (0, 0, core_box, core_box))],
             core_box + core_gap, core_box + core_gap)
    if name != "Metal5":
        small_keep_out = wires.sized(microns(small_spacing)) + blocks.sized(microns(small_spacing))
        add_small_fill(name, number, small_keep_out)
        add_strip_fill(name, number, small_keep_out)
    keep_out = wires.sized(microns(metal_spacing)) + blocks.sized(microns(metal_spacing))
    add_fill(f"fill_{name}", inner - core - keep_out, [((number, 22), (0, 0, metal_box, metal_box))],
             metal_box + metal_gap, metal_box + metal_gap)

# TOP METALS
# Square tiles between the least and the largest filler width of TMnFil.a
# (5 um) and TMnFil.a1 (10 um), apart by more than the 3 um of TMnFil.b.
# The wide-line spacing of TM2.bR reads drawn TopMetal2 only, not filler.
top_box = 5.4
top_gap = 3.4
top_metal_spacing = 3.5         # from drawn top metal, over the 3 um of TMnFil.c
for number, name in ((126, "TopMetal1"), (134, "TopMetal2")):
    keep_out = drawn(number, 0, kit_cells).sized(microns(top_metal_spacing)) + large.sized(microns(top_metal_spacing))
    region = inner - keep_out
    add_fill(f"fill_{name}", region, [((number, 22), (0, 0, top_box, top_box))],
             top_box + top_gap, top_box + top_gap)

# ACTIV AND GATPOLY
# One tile holds an Activ block and a GatPoly bar 1.1 um apart, both near the
# 5 um of AFil.a and GFil.a, since the free area outside the cells is small and
# both global densities need it. GatPoly bars keep 0.8 um to each other (GFil.c),
# and the taller Activ blocks 0.6 um.
front_spacing = 1.5             # over the 1.1 um of AFil.c and GFil.d
front_tile_gap = 1.1
keep_out = cells.sized(microns(front_spacing))
for number, datatype in ((1, 0), (5, 0), (6, 0), (31, 0), (7, 21), (28, 0), (14, 0), (7, 0)):
    keep_out += drawn(number, datatype, kit_cells).sized(microns(front_spacing))
region = inner - keep_out
add_fill("fill_Activ_GatPoly", region,
         [((1, 22), (0, 0, 4.6, 4.6)), ((5, 22), (5.7, 0.1, 8.3, 4.5))], 9.4, 5.2)

# Where the tile does not fit, along the edges of the free area, Activ squares
# go 1.1 um from the tiles; they hold about a tenth of the Activ fill.
activ_box = 2.0
activ_gap = 0.6
placed = drawn(1, 22, []) + drawn(5, 22, [])
add_fill("fill_Activ", region - placed.sized(microns(front_tile_gap)), [((1, 22), (0, 0, activ_box, activ_box))],
         activ_box + activ_gap, activ_box + activ_gap)

layout.write(output)
