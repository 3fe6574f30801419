#!/usr/bin/env python3
"""Top-metal spacing of the chip GDS that the sign-off's DRC does not show.

    $PYTHON_EXE scripts/check_top_metals.py [GDS]

On the whole chip GDS (default build/spw_router/results/6_chip.gds, or
CHECK_GDS), with the kit's rule values read from its DRC deck's rule table:

  TM2.bR    TopMetal2 lines 5.0 um apart or more where at least one is wider
            than 5.0 um and they run side by side over more than 50.0 um
  TM2Fil.c  TopMetal2 fill 3.0 um or more from drawn TopMetal2
  TM1Fil.c  TopMetal1 fill 3.0 um or more from drawn TopMetal1

The sign-off runs the kit's main deck, whose default tables hold no fill
rules, and its extra deck, which has neither TM2Fil.c nor TM2.bR. The main
deck's TM2.bR measures from all TopMetal2 to its wide part as a second layer,
and gave no marker between two 12 um lines 2 um apart over 2.35 mm, which a
space check of TopMetal2 alone finds. This script measures TopMetal2 alone
and then asks which side of each pair is wide.

Writes build/own/top_metals/summary.txt (TOP_METALS_OUT) with a PASS or MISS
line for each rule and the first places of each miss. Exits 1 on a miss and
2 when it cannot run (no GDS, no top cell, no rule value, no TopMetal2).
"""

import json
import os
import pathlib
import sys

try:
    import klayout.db as db
except ImportError:
    print("check_top_metals: the klayout module is missing; run it with $PYTHON_EXE")
    sys.exit(2)

ROOT = pathlib.Path(__file__).resolve().parent.parent


def cannot_run(text):
    print(f"ERROR: {text}")
    print("check_top_metals: cannot run")
    sys.exit(2)


gds = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else
                   os.environ.get("CHECK_GDS") or ROOT / "build/spw_router/results/6_chip.gds")
out_dir = pathlib.Path(os.environ.get("TOP_METALS_OUT") or ROOT / "build/own/top_metals")
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    cannot_run("PDK_ROOT is not set")
rule_table = pathlib.Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
if not rule_table.is_file():
    cannot_run(f"{rule_table} is missing")
if not gds.is_file():
    cannot_run(f"{gds} is missing")

rules = json.loads(rule_table.read_text()).get("drc_rules", {})
value = {}
for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr", "TM2Fil_c", "TM1Fil_c"):
    if key not in rules:
        cannot_run(f"{rule_table} has no {key}")
    value[key] = float(rules[key])

layout = db.Layout()
layout.read(str(gds))
tops = layout.top_cells()
if len(tops) != 1:
    cannot_run(f"{gds} has {len(tops)} top cells, not one")
top = tops[0]
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


def region(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).merged()


topmetal2 = region(134, 0)
topmetal1 = region(126, 0)
if topmetal2.is_empty():
    cannot_run(f"{gds} has no TopMetal2 in {top.name}")

results = []


def judge(rule, pairs, text):
    places = [pair.bbox().center().to_dtype(dbu) for pair in pairs]
    places.sort(key=lambda point: (point.x, point.y))
    verdict = "MISS" if places else "PASS"
    results.append(f"{verdict} {rule} {len(places)} markers: {text}")
    for point in places[:20]:
        results.append(f"  {rule} at ({point.x:.2f}, {point.y:.2f})")


# TM2.bR: every pair under the space over the run, then kept where the metal
# behind either edge is part of a line wider than the width limit. The wide
# part is TopMetal2 opened by half that width; a strip 2 database units deep
# on both sides of an edge meets it only on the metal's side, since the other
# side is the space itself.
space = units(value["TM2_bR"])
run = units(value["TM2_bR_cr"]) + 1
half_width = units(value["TM2_bR_w"] / 2)
wide = topmetal2.sized(-half_width).sized(half_width) & topmetal2
close = topmetal2.space_check(space, False, db.Metrics.Euclidian, None, run, None)


def wide_behind(edge):
    strip = db.Edges([edge]).extended(-2, -2, 2, 2, False)
    return not (strip & wide).is_empty()


tm2_br = [pair for pair in close.each() if wide_behind(pair.first) or wide_behind(pair.second)]
judge("TM2.bR", tm2_br, f"TopMetal2 space under {value['TM2_bR']} um beside a line wider than "
      f"{value['TM2_bR_w']} um over a run of more than {value['TM2_bR_cr']} um")

# Fill to drawn metal
for rule, key, metal, fill_layer, name in (("TM2Fil.c", "TM2Fil_c", topmetal2, (134, 22), "TopMetal2"),
                                           ("TM1Fil.c", "TM1Fil_c", topmetal1, (126, 22), "TopMetal1")):
    fill = region(*fill_layer)
    if fill.is_empty():
        cannot_run(f"{gds} has no {name} fill in {top.name}")
    pairs = metal.separation_check(fill, units(value[key]), False, db.Metrics.Euclidian)
    # fill drawn over the metal itself is a short, not a space
    pairs = list(pairs.each()) + [db.EdgePair(db.Edge(box.p1, box.p2), db.Edge(box.p1, box.p2))
                                  for box in (polygon.bbox() for polygon in (metal & fill).each())]
    judge(rule, pairs, f"{name} fill under {value[key]} um from {name} or over it")

out_dir.mkdir(parents=True, exist_ok=True)
summary = out_dir / "summary.txt"
summary.write_text(f"top metals of {gds}, top cell {top.name}\n" + "\n".join(results) + "\n")
print("\n".join(results))
misses = [line for line in results if line.startswith("MISS")]
print(f"check_top_metals: {len(misses)} of 3 rules missed; {summary}")
sys.exit(1 if misses else 0)
