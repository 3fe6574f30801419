#!/usr/bin/env python3
"""Density fill rules of the partition, written at run time.

    fill_rules.py PLATFORM_FILL_JSON OUT_JSON

The partition is filled by the flow's density_fill from the platform's rules,
less TopMetal2. The chip draws its TopMetal2 supply straps across the placed
partitions, so fill drawn on TopMetal2 inside the partition, which cannot see
those straps, lands beside or under them (rule TM2Fil.c, 3.0 um from fill to
TopMetal2). The chip fills TopMetal2 over the partitions itself, clear of its
own straps, when it adds the seal ring.
"""

import json
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    rules = json.load(handle)
layers = rules["layers"]
if "TopMetal2" not in layers:
    raise SystemExit(f"fill_rules.py: {source} has no TopMetal2 rules to leave out")
del layers["TopMetal2"]
with open(target, "w") as handle:
    json.dump(rules, handle, indent=2)
print(f"fill_rules.py: {target} fills {', '.join(layers)}")
