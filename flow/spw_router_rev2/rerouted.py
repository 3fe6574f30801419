#!/usr/bin/env python3
"""List the nets whose routing differs between two DEFs of one design.

Usage: rerouted.py BASE.def CHANGE.def OUT.txt
"""

import re
import sys


def routes(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit(f"rerouted: no NETS section in {path}")
    table = {}
    for block in text[start:end].split(";\n")[1:]:
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        routed = block.find("+ ROUTED")
        table[match.group(1)] = block[routed:] if routed >= 0 else ""
    if not table:
        sys.exit(f"rerouted: no nets read from {path}")
    return table


def layers(route):
    return sorted(set(re.findall(r"\b(Metal\d|TopMetal\d)\b", route)))


base = routes(sys.argv[1])
change = routes(sys.argv[2])
lines = []
for name in sorted(set(base) | set(change)):
    before = base.get(name)
    after = change.get(name)
    if before == after:
        continue
    if before is None:
        lines.append(f"{name}  new, on {' '.join(layers(after)) or 'no layer'}")
    elif after is None:
        lines.append(f"{name}  removed, was on {' '.join(layers(before)) or 'no layer'}")
    else:
        lines.append(f"{name}  rerouted, on {' '.join(layers(before)) or 'no layer'} before and {' '.join(layers(after)) or 'no layer'} after")
with open(sys.argv[3], "w") as handle:
    handle.write(f"nets_rerouted: {len(lines)} of {len(change)} nets differ from the base\n")
    handle.write("\n".join(lines) + "\n")
print(f"rerouted: {len(lines)} of {len(change)} nets differ from the base")
