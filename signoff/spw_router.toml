include = ["signoff/spw_router.limits.toml", "signoff/spw_router.common.toml"]
design = "design.json"

[files]
synth = "build/spw_router/results/1_2_yosys.v"
odb = "build/spw_router/results/6_final.odb"
# the flow's stream with the seal ring and fill added in its top cell
gds = "build/spw_router/results/6_chip.gds"

