include = ["signoff/spw_router.limits.toml", "signoff/spw_router.common.toml"]

# Revision 0x02: release 1.5 with CONTROL[3], changed in metal alone. The
# RTL and bench are the patched copy, and the layout is release 1.5's
# routed database after flow/spw_router_rev2/eco.tcl.
design = "build/spw_router_rev2/src/design.json"

[files]
synth = "build/spw_router_rev2/results/1_2_yosys.v"
odb = "build/spw_router_rev2/results/6_final.odb"
gds = "build/spw_router_rev2/results/6_chip.gds"

[frozen]
start = "build/spw_router/results/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: release 1.5's cells, places, clock tree and pins stay, and only wires and spare connections change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
