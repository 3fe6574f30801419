# spw_router chip

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export CHIP_DIR = $(PROJECT_ROOT)/flow/spw_router
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
# Views of the partition, written from its newest database
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/spw_port/views

export DESIGN_NAME = spw_router
export DESIGN_NICKNAME = spw_router

# Sources
# spw_port is a hardened block, read from its Liberty view as a black box.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v)) \
  $(addprefix $(PROJECT_ROOT)/rtl/lib/,clk_mux.v clk_xor.v metal_rev.v rst_sync.v secded_enc.v secded_dec.v sram_1p_256x16.v sram_1p_256x48.v)
export SDC_FILE = $(PROJECT_ROOT)/constraints/spw_router_func.sdc
export CHIP_SDC = $(SDC_FILE)
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/spw_router_shift.sdc

# Macros: SRAMs and the four partitions
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) \
  $(PARTITION_VIEWS)/spw_port.lef
# The partition's routed GDS goes into the chip's once it exists.
PARTITION_GDS ?= $(wildcard $(PROJECT_ROOT)/build/spw_port/results/6_final.gds)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds) $(PARTITION_GDS)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib) \
  $(PARTITION_VIEWS)/spw_port_typ.lib
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(PARTITION_VIEWS)/spw_port_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(PARTITION_VIEWS)/spw_port_fast.lib

# Pads
# ABC takes input pads for buffers unless they are barred, and the pads must
# drive the ports directly.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Synthesis
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL = $(CHIP_DIR)/check_constraints.tcl

# Scan
# Flops become scan flops before the grid is built, and the top's two
# chains are stitched by location once the cells are placed. The pads are
# fixed at the floorplan, so the flow skips its placement without them and
# the chains are stitched after full global placement instead.
export PRE_FLOORPLAN_TCL = $(CHIP_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(CHIP_DIR)/scan_stitch.tcl

# Floorplan
# The core is 2,311.68 x 2,200.8 um, the outline derived in the design plan
# (Floorplan): the two partitions of a column (691.74 um each, 40.32 um above
# the core's south edge and 22.96 um apart) end 20.44 um below the kept
# corner, which takes a quarter of the width and a third of the height. The
# north band west of it is 1,733.76 x 733.6 um and holds the packet memory's
# two rows of facing bank pairs (673.12 um high) and the staging SRAM; the
# centre column between the partitions is 334.08 um wide. The die adds
# 362.88 um on every side for 140 um of bond pad and seal ring, 180 um of
# pad, and 42.88 um for the core ring and the wires from the pads, which
# gives 3,037.44 x 2,926.56 um (8.889 mm2). Every edge of core and die lies
# on the 3.36 um grid, the least common multiple of the 0.48 um and 0.42 um
# tracks.
export DIE_AREA = 0 0 3037.44 2926.56
export CORE_AREA = 362.88 362.88 2674.56 2563.68
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/spw_port/tracks.tcl
export FASTROUTE_TCL = $(CHIP_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FOOTPRINT_TCL = $(CHIP_DIR)/pad.tcl
# Partitions sit 40.32 um in from the core's edges, with 22.96 um between
# the two of a column, which puts each on the 0.48 um and 0.42 um tracks.
export PARTITION_MARGIN = 40.32
export PARTITION_GAP = 22.96
export POST_FLOORPLAN_TCL = $(CHIP_DIR)/keepout.tcl

# Macro placement and rows
export MACRO_PLACEMENT_TCL = $(CHIP_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 12 12
export TAPCELL_TCL = $(CHIP_DIR)/rows.tcl

# Power grid
export PDN_TCL = $(CHIP_DIR)/pdn.tcl
export POST_PDN_TCL = $(CHIP_DIR)/check_supply.tcl

# Placement
export PLACE_DENSITY ?= 0.60
export POST_DETAIL_PLACE_TCL = $(CHIP_DIR)/check_placed.tcl

# Repair
# Slew is repaired to 80% of the Liberty limit, as in the partition, so that
# antenna diodes and extraction leave it under the limit.
export SLEW_MARGIN = 20
# Capacitance likewise. Bank outputs drove up to 122 fF against the SRAM's
# 64 fF limit once extracted (run chip-route-5).
export CAP_MARGIN = 20
# The platform lets the resizer swap a cell only for one of the same
# footprint, so a buf_1 of a placement fan-out tree stays a buf_1. In the
# packet memory's reset tree such cells drove up to 0.54 pF once globally
# routed, with 3.4 ns slew and recovery 0.97 ns short at the slow corner.
# The platform sets the variable after this file is read, so it is
# overridden.
override export MATCH_CELL_FOOTPRINT = 0

# Clock tree
export POST_CTS_TCL = $(CHIP_DIR)/post_cts.tcl

# Routing
# The partition abstract has no antenna values, so diodes go beside its
# pins and the gates it drives before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_DIR)/pre_global_route.tcl
# The flow repairs slew, capacitance and setup on the global routes, but
# not hold. With both corners in one session the divided clocks take the
# slow latency up to their divider at the fast corner as well, and hold
# repair at this stage chased some 1,600 such false misses for over half an
# hour. pre_global_route.tcl limits the stage's timing repair to setup.
export SKIP_INCREMENTAL_REPAIR = 0
# The stage reports time paths from every input, and with test_mode
# selecting the clock ahead of the reference pins of the port delays that
# search does not end.
export SKIP_REPORT_METRICS = 1
# A run whose markers have not cleared by then will not converge, so the
# detailed router stops there and leaves them for the report.
export DETAILED_ROUTE_END_ITERATION = 30

# Finishing
# Metal and active fill are drawn in the GDS with the seal ring, outside
# the database, so the flow's own metal fill is left out.
export USE_FILL = 0
# A partition that is not routed yet has no layout, and stays an empty cell
# in the GDS. The platform sets this list after
# this file is read, so it is overridden with the platform's own cells kept.
override export GDS_ALLOW_EMPTY = spw_port|RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
