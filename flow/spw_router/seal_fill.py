# Seal ring and fill of the chip GDS
# Run by KLayout in batch mode with the kit's technology and the flow's
# GDS loaded:
#   klayout -e -n sg13g2 -zz -rd output=OUT.gds -rd def_file=DEF -rd lef_file=LEF -r seal_fill.py IN.gds
# DEF and LEF give the partitions' places and size.
# Everything is drawn in the chip's own top cell, which keeps the layout
# equal to the database below it.

import os
import pathlib
import re

import pya

view = pya.CellView.active()
layout = view.layout()
top = layout.top_cell()
dbu = layout.dbu


def layer(number, datatype):
    return layout.layer(number, datatype)


def micron(value):
    return int(round(value / dbu))


# Net names
# The flow streams the wires with their net names as properties and the
# vias without. The sign-off merges the partitions' metal only among shapes
# of equal properties, so a wire and its via pads stayed apart and broke
# M2.d, M3.d and M4.d 913 times (run chip-route-6). No mask needs the
# names, so they are dropped.
named = 0
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = [shape for shape in cell.shapes(index).each() if shape.prop_id]
        for shape in shapes:
            shape.prop_id = 0
        named += len(shapes)
print(f"seal_fill: net names dropped from {named} shapes")


def_text = open(def_file).read()
def_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die_corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text)
die = pya.DBox(*[float(value) / def_units for value in die_corners.groups()]).to_itype(dbu)

# Seal ring
# The kit's PCell is placed on the die edge, and its shapes are moved into
# the top cell, so that no cell other than the design's stands above them.
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die.width() * dbu
height = die.height() * dbu
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{height - 2 * edge_box}u", "l": f"{width - 2 * edge_box}u"})
instance = top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
instance.flatten()
print(f"seal_fill: seal ring of {width:.2f} x {height:.2f} um")

# Keep-outs
# The partitions' own GDS is in the layout, and the metal fill keeps its
# spacing to their shapes like to any other, so metal is filled over them
# too. Their active area is kept free below: the Activ and GatPoly fill
# stays off every cell outline, the partitions' included.
# An empty cell has no extent of its own, so the partitions' boxes are
# taken from the DEF and the LEF.
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef_file).read())
partition_width = float(size.group(1))
partition_height = float(size.group(2))
partition_boxes = pya.Region()
for match in re.finditer(r"-\s+(\S+)\s+spw_port\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", def_text):
    x = float(match.group(2)) / def_units
    y = float(match.group(3)) / def_units
    turned = match.group(4) in ("W", "E", "FW", "FE")
    box_width, box_height = (partition_height, partition_width) if turned else (partition_width, partition_height)
    partition_boxes.insert(pya.DBox(x, y, x + box_width, y + box_height).to_itype(dbu))
if partition_boxes.count() != 4:
    raise RuntimeError(f"found {partition_boxes.count()} partitions in the DEF, not four")
cell_outlines = partition_boxes.dup()
for child in top.each_inst():
    box = child.bbox()
    if not box.empty():
        cell_outlines.insert(box)

# Activ and GatPoly fill
# Cells, macros and pads keep their own active area, so their outlines,
# grown by the 1.1 um of rules AFil.c and GFil.d, are the keep-out. Rows
# alternate between 4.9 um Activ squares 1.0 um apart and 4.9 um GatPoly
# squares 0.8 um apart, with 1.1 um between the rows (rule GFil.d), which
# gives 34% Activ and 35% GatPoly where fill lands. What is left takes 2 um
# GatPoly squares first and 2 um Activ squares after, since GatPoly has the
# smaller margin. Fill lands on about a sixth of the chip. With 3.4 um
# squares 1.6 um apart and 1.4 um bars the chip came to 34.5% Activ and
# 13.4% GatPoly in all (run chip-route-2), and with 3.6 um bars, 1.2 um
# between the rows and only Activ in what was left to 36.2% and 14.5% on
# the 8.9 mm2 outline (run chip-route-7), under the kit's minimum of 35%
# and 15% for GatPoly.
# The seal ring's Activ and pSD run up to the inner edge of EdgeSeal, and
# at its cut corners fill within 1.1 um of them broke GFil.d, so the fill
# stays 2 um inside that edge.
edge_seal = pya.Region(top.begin_shapes_rec(layer(39, 0)))
inside = edge_seal.holes().sized(-int(round(2.0 / dbu)))
free = inside - cell_outlines.sized(int(round(1.1 / dbu)))
free.merge()

activ_fill = layer(1, 22)
poly_fill = layer(5, 22)
activ_size = 4.9
poly_height = 4.9
row_gap = 1.1
period_y = activ_size + row_gap + poly_height + row_gap
activ_cell = layout.create_cell("activ_fill_tile")
activ_cell.shapes(activ_fill).insert(pya.DBox(0, 0, activ_size, activ_size))
poly_cell = layout.create_cell("gatpoly_fill_tile")
poly_cell.shapes(poly_fill).insert(pya.DBox(0, 0, 4.9, poly_height))

top.fill_region(free, activ_cell.cell_index(), pya.Box(0, 0, micron(activ_size + 1.0), micron(activ_size + 1.0)),
                pya.Vector(micron(activ_size + 1.0), 0), pya.Vector(0, micron(period_y)), pya.Point(0, 0),
                None, pya.Vector(0, 0), None)

activ_placed = pya.Region(top.begin_shapes_rec(activ_fill))
poly_region = free - activ_placed.sized(micron(1.1))
top.fill_region(poly_region, poly_cell.cell_index(), pya.Box(0, 0, micron(5.7), micron(poly_height)),
                pya.Vector(micron(5.7), 0), pya.Vector(0, micron(period_y)), pya.Point(0, micron(activ_size + row_gap)),
                None, pya.Vector(0, 0), None)
# Smaller squares go where neither a large square nor a bar fits.
poly_placed = pya.Region(top.begin_shapes_rec(poly_fill))
poly_leftover = free - activ_placed.sized(micron(1.1)) - poly_placed.sized(micron(0.8))
small_poly_cell = layout.create_cell("gatpoly_fill_small_tile")
small_poly_cell.shapes(poly_fill).insert(pya.DBox(0, 0, 2.0, 2.0))
top.fill_region(poly_leftover, small_poly_cell.cell_index(), pya.Box(0, 0, micron(2.8), micron(2.8)),
                pya.Vector(micron(2.8), 0), pya.Vector(0, micron(2.8)), pya.Point(0, 0),
                None, pya.Vector(0, 0), None)
poly_placed = pya.Region(top.begin_shapes_rec(poly_fill))
leftover = free - activ_placed.sized(micron(1.0)) - poly_placed.sized(micron(1.1))
small_cell = layout.create_cell("activ_fill_small_tile")
small_cell.shapes(activ_fill).insert(pya.DBox(0, 0, 2.0, 2.0))
top.fill_region(leftover, small_cell.cell_index(), pya.Box(0, 0, micron(3.0), micron(3.0)),
                pya.Vector(micron(3.0), 0), pya.Vector(0, micron(3.0)), pya.Point(0, 0),
                None, pya.Vector(0, 0), None)
activ_placed = pya.Region(top.begin_shapes_rec(activ_fill))
print(f"seal_fill: {activ_placed.count()} Activ squares")
print("seal_fill: Activ and GatPoly fill placed")

# Metal fill
# The kit's script places its squares on a fixed grid, and few of them fit
# between the partitions' wires (Metal2 came to 34.0% over the chip and to
# 16.8% in a window over the partitions in run chip-route-6). Here squares
# go wherever they fit at a 5 um pitch, and what is left, 0.6 um clear of
# them, is cut into cells of the same pitch and kept where 1 um of width
# remains. Metal4 and Metal5 carry little wiring and take 3 um squares and
# cells, which keeps them well under the 60% maximum. The 0.43 um keep-out
# and the 0.45 um between cells cover rules MFil.b and MFil.c (0.42 um).
seal_inside = edge_seal.holes()
trans = pya.Region(top.begin_shapes_rec(layer(26, 0)))
no_metal_fill = pya.Region(top.begin_shapes_rec(layer(160, 0))) + trans.sized(micron(1.0))
pitch = micron(5.0)

for name, number, square_size, cell_size in (("Metal1", 8, 3.5, 4.55), ("Metal2", 10, 3.5, 4.55), ("Metal3", 30, 3.5, 4.55),
                                             ("Metal4", 50, 3.0, 3.0), ("Metal5", 67, 3.0, 3.0)):
    fill_layer = layer(number, 22)
    blocked = pya.Region(top.begin_shapes_rec(layer(number, 0))) + pya.Region(top.begin_shapes_rec(fill_layer))
    free = seal_inside - blocked.sized(micron(0.43)) - no_metal_fill
    for purpose in (23, 24):
        free -= pya.Region(top.begin_shapes_rec(layer(number, purpose)))

    square = layout.create_cell(f"{name}_fill_square")
    square.shapes(fill_layer).insert(pya.Box(0, 0, micron(square_size), micron(square_size)))
    rest = pya.Region()
    top.fill_region(free, square.cell_index(), pya.Box(0, 0, micron(square_size), micron(square_size)),
                    pya.Vector(pitch, 0), pya.Vector(0, pitch), die.p1,
                    rest, pya.Vector(micron(0.6), micron(0.6)), None)

    cells = pya.Region()
    for y in range(die.bottom, die.top, pitch):
        for x in range(die.left, die.right, pitch):
            cells.insert(pya.Box(x, y, x + micron(cell_size), y + micron(cell_size)))
    # Growing a piece back can reach past slanted metal, so it is clipped to
    # the free area again.
    free_cells = rest & cells
    pieces = (free_cells.sized(-micron(0.5)).sized(micron(0.5)) & free_cells).merged()
    # Where two parts of a piece meet only at a corner, a neck or a notch under
    # the rules' 1 um and 0.42 um is left, and pieces beside slanted metal,
    # as at the seal ring's corners, have slanted edges too. Such pieces are
    # dropped, about 1% of the fill in run chip-route-6.
    faults = pieces.width_check(micron(1.0)).edges() + pieces.space_check(micron(0.42)).edges()
    pieces = pieces.not_interacting(faults) - pieces.non_rectilinear()
    top.shapes(fill_layer).insert(pieces)
    print(f"seal_fill: {name} fill with {pieces.count()} pieces between the wires")

# The kit's own script fills both top metals over the whole die inside the
# seal ring, 3.0 um clear of drawn TopMetal1 and TopMetal2 (rules TM1Fil.c
# and TM2Fil.c). TopMetal2 over the partitions is filled here alone, since
# their own density fill leaves it out (flow/spw_port/fill_rules.py). The
# kit's script keeps its squares off fill already there (the partitions'
# TopMetal1 fill) but not 3.0 um away from it (rules TM1Fil.b and TM2Fil.b),
# so that fill, grown by 3.0 um, is drawn on the no-fill layers for the
# kit's script and taken away again after it.
macros = pathlib.Path(os.environ["KLAYOUT_PATH"]) / "tech" / "macros"
kept_clear = []
for number in (126, 134):
    no_fill = layer(number, 23)
    if top.shapes(no_fill).size() != 0:
        raise RuntimeError(f"layer {number}/23 already has shapes in the top cell")
    existing = pya.Region(top.begin_shapes_rec(layer(number, 22)))
    top.shapes(no_fill).insert(existing.sized(micron(3.0)))
    kept_clear.append((number, existing.count()))
print("seal_fill: TopMetal fill, clear of " + ", ".join(f"{count} squares on {number}/22" for number, count in kept_clear))
pya.Macro(str(macros / "sg13g2_filler_TopMetal.lym")).run()
for number, count in kept_clear:
    top.shapes(layer(number, 23)).clear()
    fill = pya.Region(top.begin_shapes_rec(layer(number, 22)))
    close = fill.space_check(micron(3.0)).count()
    if close:
        raise RuntimeError(f"{close} pairs of fill on {number}/22 under 3.0 um apart")
    print(f"seal_fill: {number}/22 has {fill.count()} squares, none under 3.0 um apart")

layout.write(output)
print(f"seal_fill: written {output}")
