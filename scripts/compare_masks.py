"""Mask-by-mask comparison of two chip streams, under $PYTHON_EXE:
compare_masks.py A.gds B.gds [--must-equal NAME,...|ALL] [--out FILE] [--threads N] [--engine deep|tiles]

Exit 1 when a mask that --must-equal names differs, 2 when a stream, a top
cell or a layer name cannot be read.
"""

import argparse
import os
import pathlib
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Purposes whose shapes go into the mask
MASK_PURPOSES = {"drawing", "mask", "block", "filler", "slit", "OPC", "iOPC", "pillar", "sbump", "pdl"}

# Layers that make no mask: the layout rules' list of layers not considered
# for mask generation, the exchange layers (not used in mask preparation),
# the cell boundary and the recognition layers for LVS and extraction.
MARKER_LAYERS = {"DigiBnd", "DigiSub", "dfpad", "EdgeSeal", "HeatRes", "HeatTrans", "IND", "NoDRC", "NoMetFiller",
                 "NoRCX", "RadHard", "Recog", "RES", "Scribe", "SRAM", "TEXT", "TRANS", "Substrate", "PolyRes",
                 "Vmim", "prBoundary", "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4"}


class Failure(Exception):
    pass


def default_lyp():
    candidates = []
    if os.environ.get("KLAYOUT_PATH"):
        candidates.append(pathlib.Path(os.environ["KLAYOUT_PATH"]) / "tech" / "sg13g2.lyp")
    if os.environ.get("PDK_ROOT"):
        candidates.append(pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp")
    for candidate in candidates:
        if candidate.is_file():
            return candidate
    raise Failure("no kit layer properties: set PDK_ROOT or KLAYOUT_PATH, or give --lyp")


def read_names(path):
    """(layer, datatype) -> (name, purpose) from the kit's .lyp"""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "." not in name:
            continue
        spec = source.split("@")[0].strip()
        try:
            number, datatype = (int(part) for part in spec.split("/"))
        except ValueError:
            continue
        layer_name, purpose = name.split(".", 1)
        names.setdefault((number, datatype), (layer_name, purpose))
    if not names:
        raise Failure(f"no layer names in {path}")
    return names


def read_stream(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path}: cannot read: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failure(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if not tops:
            raise Failure(f"{path}: no top cell")
        if len(tops) != 1:
            raise Failure(f"{path}: {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), give --top")
        top = tops[0]
    if top.bbox().empty():
        raise Failure(f"{path}: top cell {top.name} is empty")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


class Difference(db.TileOutputReceiver):
    """Collects the XOR of one layer over the tiles"""

    def __init__(self, lock):
        self.lock = lock
        self.area = 0
        self.pieces = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, obj, dbu, clip):
        if obj.is_empty():
            return
        with self.lock:
            self.area += obj.area()
            self.pieces += obj.count()
            self.box += obj.bbox()


def text_difference(store, sides, key, shapes_of):
    """Counts of the texts of one layer and the places where they differ

    Each text becomes a small box that carries its string, and the boxes of
    either side not matched by a box of equal string on the other are the
    difference. The orientation and size of a text are not compared.
    """
    boxes = []
    counts = []
    for side in sides:
        iterator, trans = shapes_of(side, key)
        texts = db.Texts(iterator, store, trans)
        counts.append(texts.count())
        boxes.append(texts.polygons(1, 1))
    same = db.PropertyConstraint.SamePropertiesConstraint
    difference = boxes[0].not_(boxes[1], same) + boxes[1].not_(boxes[0], same)
    return counts, difference.count(), difference.bbox()


def box_text(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:.2f},{box.bottom:.2f};{box.right:.2f},{box.top:.2f})"


def has_texts(layout, index):
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        if shapes.size() and any(True for _ in shapes.each(db.Shapes.STexts)):
            return True
    return False


def compare(args):
    started = time.time()
    names = read_names(args.lyp or default_lyp())
    layout_a, top_a, layers_a = read_stream(args.a, args.top)
    layout_b, top_b, layers_b = read_stream(args.b, args.top)
    print(f"compare_masks: read {args.a} (top {top_a.name}) and {args.b} (top {top_b.name}) in {time.time() - started:.1f} s",
          flush=True)
    if top_a.name != top_b.name:
        print(f"compare_masks: note: the top cells are named differently ({top_a.name}, {top_b.name})")

    keys = sorted(set(layers_a) | set(layers_b))
    unnamed = [key for key in keys if key not in names]
    if unnamed:
        raise Failure("layers the kit does not name: " + ", ".join(f"{number}/{datatype}" for number, datatype in unnamed))

    wanted = []
    if args.must_equal:
        known = {name for name, _ in names.values()}
        for name in (part.strip() for part in args.must_equal.split(",")):
            if not name:
                continue
            if name != "ALL" and name not in known:
                raise Failure(f"--must-equal: the kit has no layer named {name}")
            wanted.append(name)

    dbu = min(layout_a.dbu, layout_b.dbu)
    sides = [(layout_a, top_a, layers_a, db.ICplxTrans(layout_a.dbu / dbu)),
             (layout_b, top_b, layers_b, db.ICplxTrans(layout_b.dbu / dbu))]

    def shapes_of(side, key):
        layout, top, layers, trans = side
        index = layers[key] if key in layers else layout.layer()  # an empty layer
        return top.begin_shapes_rec(index), trans

    started_xor = time.time()
    receivers = {}
    if args.engine == "deep":
        # Hierarchical XOR: a cell placed many times is compared once where
        # its surroundings are the same.
        store = db.DeepShapeStore()
        store.threads = args.threads
        for key in keys:
            started_layer = time.time()
            regions = []
            for side in sides:
                iterator, trans = shapes_of(side, key)
                regions.append(db.Region(iterator, store, trans))
            difference = regions[0] ^ regions[1]
            receiver = Difference(threading.Lock())
            if not difference.is_empty():
                receiver.area = difference.area()
                receiver.pieces = difference.count()
                receiver.box = difference.bbox()
            receivers[key] = receiver
            del regions, difference
            if args.verbose:
                print(f"compare_masks: {key[0]}/{key[1]} in {time.time() - started_layer:.1f} s", flush=True)
    else:
        # Flat XOR in tiles, each tile by itself
        lock = threading.Lock()
        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = args.threads
        processor.tile_size(args.tile, args.tile)
        processor.frame = top_a.dbbox() + top_b.dbbox()
        script = []
        for number, key in enumerate(keys):
            receivers[key] = Difference(lock)
            for name, side in zip("ab", sides):
                iterator, trans = shapes_of(side, key)
                processor.input(f"{name}{number}", iterator, trans)
            processor.output(f"o{number}", receivers[key])
            script.append(f"_output(o{number}, (a{number} ^ b{number}) & _tile)")
        processor.queue("; ".join(script))
        processor.execute("compare_masks")
    print(f"compare_masks: XOR ({args.engine}) of {len(keys)} layers in {time.time() - started_xor:.1f} s", flush=True)

    started_text = time.time()
    text_store = db.DeepShapeStore()
    text_store.threads = args.threads
    texts = {}
    for key in keys:
        if any(key in layers and has_texts(layout, layers[key]) for layout, _, layers, _ in sides):
            texts[key] = text_difference(text_store, sides, key, shapes_of)
    print(f"compare_masks: texts of {len(texts)} layers in {time.time() - started_text:.1f} s", flush=True)

    rows = []
    masks = {}
    area_unit = dbu * dbu
    for key in keys:
        name, purpose = names[key]
        marker = name in MARKER_LAYERS
        mask_data = not marker and purpose in MASK_PURPOSES
        receiver = receivers[key]
        shape_differs = receiver.pieces > 0
        text_note = ""
        text_differs = False
        if key in texts:
            (count_a, count_b), text_pieces, text_box = texts[key]
            text_differs = count_a != count_b or text_pieces > 0
            text_note = f"texts {count_a}/{count_b}"
            if text_pieces:
                text_note += f", {text_pieces} differ within {box_text(text_box, dbu)}"
            else:
                text_note += " differ" if text_differs else " equal"
        differs = shape_differs or text_differs
        where = f"within {box_text(receiver.box, dbu)}" if shape_differs else ""
        rows.append((key, f"{name}.{purpose}", "mask" if mask_data else ("marker" if marker else "no"),
                     "yes" if key in layers_a else "-", "yes" if key in layers_b else "-",
                     receiver.area * area_unit, "DIFFERS" if differs else "equal", "; ".join(x for x in (text_note, where) if x)))
        entry = masks.setdefault(name, {"marker": marker, "data": [], "other": [], "data_differs": False, "other_differs": False})
        if mask_data or marker:
            entry["data"].append(f"{key[0]}/{key[1]}")
        else:
            entry["other"].append(f"{key[0]}/{key[1]}")
        if mask_data:
            entry["data_differs"] |= differs
        else:
            entry["other_differs"] |= differs

    lines = []
    lines.append(f"A: {os.path.abspath(args.a)} (top {top_a.name})")
    lines.append(f"B: {os.path.abspath(args.b)} (top {top_b.name})")
    lines.append("")
    lines.append(f"{'layer':>8}  {'name':<22} {'data':<6} {'in A':<4} {'in B':<4} {'XOR area um2':>14}  {'result':<8} note")
    for key, full_name, data, in_a, in_b, area, result, note in rows:
        lines.append(f"{key[0]:>4}/{key[1]:<3}  {full_name:<22} {data:<6} {in_a:<4} {in_b:<4} {area:>14.4f}  {result:<8} {note}")
    lines.append("")
    lines.append("data: mask = mask data (purposes " + ", ".join(sorted(MASK_PURPOSES)) +
                 " of a mask layer); no = not mask data (pin, label, text, nofill, ...); marker = layer of no mask")
    lines.append("")
    lines.append(f"{'mask':<12} {'result':<30} layers")
    differing = []
    for name in sorted(masks):
        entry = masks[name]
        if entry["marker"]:
            result = "marker, differs" if entry["other_differs"] else "marker, equal"
        elif entry["data_differs"]:
            result = "MASK DIFFERS"
            differing.append(name)
        elif entry["other_differs"]:
            result = "mask equal, other data differs"
        elif not entry["data"]:
            result = "no mask data, equal"
        else:
            result = "equal"
        layers = ", ".join(entry["data"]) + (f" (not mask data: {', '.join(entry['other'])})" if entry["other"] else "")
        lines.append(f"{name:<12} {result:<30} {layers}")
    lines.append("")
    lines.append("masks that differ: " + (", ".join(differing) if differing else "none"))

    failed = []
    for name in wanted:
        if name == "ALL":
            failed.extend(mask for mask in differing if mask not in failed)
            continue
        entry = masks.get(name)
        if entry is None:
            lines.append(f"must equal {name}: in neither stream, equal")
            continue
        if entry["data_differs"] or (entry["marker"] and entry["other_differs"]):
            if name not in failed:
                failed.append(name)
    if wanted:
        lines.append("must equal " + ", ".join(wanted) + ": " + ("FAILED on " + ", ".join(failed) if failed else "passed"))
    lines.append(f"time {time.time() - started:.1f} s")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        pathlib.Path(args.out).write_text(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compares two chip streams mask by mask.")
    parser.add_argument("a", help="first stream (GDS or OASIS)")
    parser.add_argument("b", help="second stream")
    parser.add_argument("--must-equal", help="comma-separated layer names whose mask data must be equal (ALL: every mask)")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--top", help="top cell (default: the single top cell of each stream)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR (default 4)")
    parser.add_argument("--engine", choices=("deep", "tiles"), default="deep",
                        help="XOR hierarchically (deep, the default) or flat in tiles")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um with --engine tiles (default 200)")
    parser.add_argument("--verbose", action="store_true", help="print the time of each layer")
    parser.add_argument("--lyp", help="layer properties of the kit (default: sg13g2.lyp of the kit)")
    args = parser.parse_args()
    try:
        return compare(args)
    except Failure as error:
        print(f"compare_masks: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
