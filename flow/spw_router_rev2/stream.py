# Chip stream of a metal-only revision, on the base's seal ring and fill
# Run by KLayout in batch mode with the kit's technology loaded:
#   klayout -e -n sg13g2 -zz -rd output=OUT.gds -rd base=BASE/6_chip.gds \
#     [-rd base_flow=BASE/6_final.gds] [-rd def_file=DEF] -r stream.py CHANGE/6_final.gds

import collections
import os
import re

import pya

STEP = "stream:"

# Metal fill, redrawn: name, layer, square and cell size in um, as in
# seal_fill.py
METAL_FILL = (("Metal1", 8, 3.5, 4.55), ("Metal2", 10, 3.5, 4.55), ("Metal3", 30, 3.5, 4.55),
              ("Metal4", 50, 3.0, 3.0), ("Metal5", 67, 3.0, 3.0))
METAL_FILL_LAYERS = {number for _, number, _, _ in METAL_FILL}
# Fill taken from the base: Activ, GatPoly, TopVia1, TopMetal1, TopVia2,
# TopMetal2
KEPT_FILL_LAYERS = {1, 5, 125, 126, 133, 134}
FILL = 22
# Keep-outs that the base's fill keeps, checked against the revision: the
# Activ and GatPoly fill 1.1 um off the outline of every cell with active
# area (rules AFil.c and GFil.d), the TopMetal fill 3.0 um off the
# TopMetal wires (rules TM1Fil.c and TM2Fil.c)
FRONT_END_CLEARANCE = 1.1
FRONT_END_LAYERS = ((1, 0), (5, 0))
TOP_METAL_CLEARANCE = 3.0


def step(text):
    print(f"{STEP} {text}", flush=True)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        raise RuntimeError(f"missing argument: -rd {name}=...")
    return str(value)


def input_file(path, what):
    if not os.path.isfile(path):
        raise RuntimeError(f"{what} {path} does not exist")
    return path


view = pya.CellView.active()
layout = view.layout()
if layout is None or not view.is_valid() or layout.cells() == 0:
    raise RuntimeError("no flow GDS of the revision loaded (give it as the last argument)")
change_file = view.filename()
input_file(change_file, "the revision's flow GDS")
output = os.path.abspath(argument("output"))
base_file = input_file(argument("base"), "the base's chip stream")
base_flow_file = input_file(argument("base_flow", os.path.join(os.path.dirname(base_file), "6_final.gds")),
                            "the base's flow stream")
def_path = input_file(argument("def_file", os.path.join(os.path.dirname(change_file), "6_final.def")),
                      "the revision's DEF")
if os.path.exists(output):
    os.remove(output)
partial = output + ".partial.gds"
if os.path.exists(partial):
    os.remove(partial)

tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"the revision's flow GDS has {len(tops)} top cells, not one")
top = tops[0]
dbu = layout.dbu
step(f"revision {change_file}, top cell {top.name}")


def layer(number, datatype):
    return layout.layer(number, datatype)


def micron(value):
    return int(round(value / dbu))


def read_layout(path, what):
    other = pya.Layout()
    other.read(path)
    other_tops = other.top_cells()
    if len(other_tops) != 1 or other_tops[0].name != top.name:
        raise RuntimeError(f"{what} {path} has top cells {[cell.name for cell in other_tops]}, not {top.name} alone")
    if abs(other.dbu - dbu) > 1e-12:
        raise RuntimeError(f"{what} {path} has a database unit of {other.dbu}, not {dbu}")
    return other, other_tops[0]


def required_layer(some_layout, cell, number, datatype, what):
    index = some_layout.find_layer(number, datatype)
    if index is None or pya.RecursiveShapeIterator(some_layout, cell, index).at_end():
        raise RuntimeError(f"{what} has no shapes on layer {number}/{datatype}")
    return index


for number, datatype in [(number, 0) for _, number, _, _ in METAL_FILL] + [(126, 0), (134, 0)]:
    required_layer(layout, top, number, datatype, "the revision's flow GDS")

# Net names
# Dropped as in seal_fill.py: the flow streams the wires with their net
# names as properties, which no mask needs and which keep the sign-off from
# merging a wire with its via pads.
named = 0
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = [shape for shape in cell.shapes(index).each() if shape.prop_id]
        for shape in shapes:
            shape.prop_id = 0
        named += len(shapes)
step(f"net names dropped from {named} shapes")

def_text = open(def_path).read()
def_units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
die_corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text)
if def_units is None or die_corners is None:
    raise RuntimeError(f"no units or die area in {def_path}")
die = pya.DBox(*[float(value) / float(def_units.group(1)) for value in die_corners.groups()]).to_itype(dbu)
step(f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um from {def_path}")

# What seal_fill.py added to the base
base, base_top = read_layout(base_file, "the base's chip stream")
base_flow, base_flow_top = read_layout(base_flow_file, "the base's flow stream")
step(f"base {base_file} and its flow stream {base_flow_file} read")
for number, datatype in ((39, 0), (39, 4), (1, FILL), (5, FILL), (126, FILL), (134, FILL)):
    required_layer(base, base_top, number, datatype, "the base's chip stream")


def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", shape.polygon)
    if shape.is_text():
        return ("text", shape.text)
    raise RuntimeError(f"shape of an unknown kind in the base's top cell: {shape}")


seal_shapes = {}
base_fill_shapes = {}
for index in base.layer_indexes():
    info = base.get_info(index)
    flow_index = base_flow.find_layer(info.layer, info.datatype)
    added = collections.Counter(shape_key(shape) for shape in base_top.shapes(index).each())
    if flow_index is not None:
        flow_shapes = collections.Counter(shape_key(shape) for shape in base_flow_top.shapes(flow_index).each())
        if flow_shapes - added:
            raise RuntimeError(f"the base's flow stream has shapes on {info} that its chip stream lacks: "
                               "not the flow stream of that chip stream")
        added -= flow_shapes
    if not added:
        continue
    if info.datatype != FILL:
        seal_shapes[(info.layer, info.datatype)] = added
    elif info.layer in KEPT_FILL_LAYERS:
        base_fill_shapes[(info.layer, info.datatype)] = added
    elif info.layer not in METAL_FILL_LAYERS:
        raise RuntimeError(f"the base's top cell has fill on {info} that is neither kept nor redrawn")

flow_cells = {cell.name for cell in base_flow.each_cell()}
fill_cells = {}
metal_fill_cells = {f"{name}_fill_square" for name, _, _, _ in METAL_FILL}
for cell in base.each_cell():
    if cell.name in flow_cells or cell.name in metal_fill_cells:
        continue
    if cell.child_cells() != 0:
        raise RuntimeError(f"cell {cell.name} of the base's chip stream is not in its flow stream and not a fill cell")
    for index in base.layer_indexes():
        info = base.get_info(index)
        if not cell.shapes(index).is_empty() and (info.datatype != FILL or info.layer not in KEPT_FILL_LAYERS):
            raise RuntimeError(f"cell {cell.name} of the base's chip stream has shapes on {info}, not fill")
    fill_cells[cell.cell_index()] = cell
fill_instances = [instance for instance in base_top.each_inst() if instance.cell_index in fill_cells]
flow_instances = sum(1 for instance in base_flow_top.each_inst())
if len(fill_instances) + sum(1 for instance in base_top.each_inst()
                             if base.cell(instance.cell_index).name in metal_fill_cells) + flow_instances \
        != sum(1 for instance in base_top.each_inst()):
    raise RuntimeError("the base's top cell has instances that are neither its flow stream's nor fill")
step(f"base: {sum(sum(shapes.values()) for shapes in seal_shapes.values())} seal ring shapes on {len(seal_shapes)} layers, "
     f"{len(fill_instances)} fill arrays of {', '.join(sorted(cell.name for cell in fill_cells.values()))}")
if (39, 0) not in seal_shapes:
    raise RuntimeError("no seal ring (EdgeSeal 39/0) in the base's top cell")
for number in (1, 5, 126, 134):
    if not any(True for instance in fill_instances
               if not fill_cells[instance.cell_index].shapes(base.find_layer(number, FILL)).is_empty()) \
            and (number, FILL) not in base_fill_shapes:
        raise RuntimeError(f"no fill on {number}/{FILL} in the base's top cell")

# The seal ring's outline is the die's, so it is checked against the
# revision's die.
seal_box = pya.Box()
for (number, datatype), shapes in seal_shapes.items():
    for kind, shape in shapes:
        seal_box += shape.bbox()
if seal_box != die:
    raise RuntimeError(f"the base's seal ring spans {seal_box}, the revision's die {die}")

# Seal ring
for (number, datatype), shapes in seal_shapes.items():
    target = top.shapes(layer(number, datatype))
    for (kind, shape), count in shapes.items():
        for _ in range(count):
            target.insert(shape)
step("seal ring taken from the base")

# Activ, GatPoly and TopMetal fill
copied = {}
for base_index, cell in sorted(fill_cells.items()):
    if layout.has_cell(cell.name):
        raise RuntimeError(f"the revision's flow GDS already has a cell {cell.name}")
    new_cell = layout.create_cell(cell.name)
    for index in base.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = base.get_info(index)
            new_cell.shapes(layer(info.layer, info.datatype)).insert(cell.shapes(index))
    copied[base_index] = new_cell.cell_index()
for instance in fill_instances:
    array = instance.cell_inst.dup()
    array.cell_index = copied[instance.cell_index]
    top.insert(array)
for (number, datatype), shapes in base_fill_shapes.items():
    target = top.shapes(layer(number, datatype))
    for (kind, shape), count in shapes.items():
        for _ in range(count):
            target.insert(shape)
step(f"Activ, GatPoly and TopMetal fill taken from the base: {len(fill_instances)} arrays, "
     f"{sum(sum(shapes.values()) for shapes in base_fill_shapes.values())} shapes")


def taken_fill(number):
    """The fill on number/22 that was taken from the base"""
    iterator = top.begin_shapes_rec(layer(number, FILL))
    iterator.unselect_all_cells()
    iterator.select_cells(list(copied.values()))
    region = pya.Region(iterator)
    for kind, shape in base_fill_shapes.get((number, FILL), {}):
        region.insert(shape)
    if region.is_empty():
        raise RuntimeError(f"no fill on {number}/{FILL} taken from the base")
    return region


# The revision moves no cell, so the base's Activ and GatPoly fill still
# keeps clear of every cell with active area.
front_end_cells = set()
for cell in layout.each_cell():
    for number, datatype in FRONT_END_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is not None and not cell.bbox(index).empty():
            front_end_cells.add(cell.cell_index())
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in front_end_cells:
        outlines.insert(instance.bbox())
for number, datatype in FRONT_END_LAYERS:
    outlines.insert(top.shapes(layer(number, datatype)))
kept_out = outlines.sized(micron(FRONT_END_CLEARANCE))
squares = []
for number in (1, 5):
    fill = taken_fill(number)
    close = fill.overlapping(kept_out)
    if not close.is_empty():
        raise RuntimeError(f"{close.count()} fill squares on {number}/{FILL} come within {FRONT_END_CLEARANCE} um of "
                           f"a cell with active area, first at {close.bbox()}")
    squares.append(fill.count())
step(f"the base's {squares[0]} Activ and {squares[1]} GatPoly fill squares {FRONT_END_CLEARANCE} um clear of "
     f"{outlines.count()} cell outlines")

# The base's TopMetal fill keeps its distance to the revision's TopMetal
# wires, and its squares to each other.
for number in (126, 134):
    wires = pya.Region(top.begin_shapes_rec(layer(number, 0)))
    taken = taken_fill(number)
    close = taken.overlapping(wires.sized(micron(TOP_METAL_CLEARANCE)))
    if not close.is_empty():
        raise RuntimeError(f"{close.count()} fill squares on {number}/{FILL} within {TOP_METAL_CLEARANCE} um of "
                           f"TopMetal wires, first at {close.bbox()}")
    fill = pya.Region(top.begin_shapes_rec(layer(number, FILL)))
    pairs = fill.space_check(micron(3.0)).count()
    if pairs:
        raise RuntimeError(f"{pairs} pairs of fill on {number}/{FILL} under 3.0 um apart")
    step(f"{number}/{FILL}: the base's {taken.count()} squares {TOP_METAL_CLEARANCE} um clear of the wires, "
         f"none of all {fill.count()} under 3.0 um apart")

# Metal fill
# As in seal_fill.py: squares wherever they fit at a 5 um pitch, and what is
# left, 0.6 um clear of them, cut into cells of the same pitch and kept where
# 1 um of width remains; 3 um squares and cells on Metal4 and Metal5. The
# 0.43 um keep-out and the 0.45 um between cells cover rules MFil.b and
# MFil.c (0.42 um). The code repeats seal_fill.py's, which belongs to the
# frozen base and so is not changed to share it.
edge_seal = pya.Region(top.begin_shapes_rec(layer(39, 0)))
seal_inside = edge_seal.holes()
if seal_inside.is_empty():
    raise RuntimeError("the seal ring encloses no area")
trans = pya.Region(top.begin_shapes_rec(layer(26, 0)))
no_metal_fill = pya.Region(top.begin_shapes_rec(layer(160, 0))) + trans.sized(micron(1.0))
pitch = micron(5.0)

for name, number, square_size, cell_size in METAL_FILL:
    fill_layer = layer(number, FILL)
    blocked = pya.Region(top.begin_shapes_rec(layer(number, 0))) + pya.Region(top.begin_shapes_rec(fill_layer))
    free = seal_inside - blocked.sized(micron(0.43)) - no_metal_fill
    for purpose in (23, 24):
        free -= pya.Region(top.begin_shapes_rec(layer(number, purpose)))

    if layout.has_cell(f"{name}_fill_square"):
        raise RuntimeError(f"the revision's flow GDS already has a cell {name}_fill_square")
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
    free_cells = rest & cells
    pieces = (free_cells.sized(-micron(0.5)).sized(micron(0.5)) & free_cells).merged()
    faults = pieces.width_check(micron(1.0)).edges() + pieces.space_check(micron(0.42)).edges()
    pieces = pieces.not_interacting(faults) - pieces.non_rectilinear()
    top.shapes(fill_layer).insert(pieces)
    step(f"{name} fill with {pieces.count()} pieces between the wires")

layout.write(partial)
os.replace(partial, output)
step(f"written {output}")
