# spw_port partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export PARTITION_DIR = $(PROJECT_ROOT)/flow/spw_port
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = spw_port
export DESIGN_NICKNAME = spw_port

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/port/*.v)) \
  $(addprefix $(PROJECT_ROOT)/rtl/lib/,clk_gate.v rst_sync.v sync_2ff.v secded_enc.v secded_dec.v sram_2p_256x32.v)
export SDC_FILE = $(PROJECT_ROOT)/constraints/spw_port_func.sdc
export PARTITION_SDC = $(SDC_FILE)

# Receive-buffer SRAM
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Synthesis
export POST_SYNTH_TCL = $(PARTITION_DIR)/check_constraints.tcl
# Flat synthesis keeps each register's hierarchical name, which the scan
# hooks use to find synchronizers.
export SYNTH_HIERARCHICAL = 0

# Floorplan
# Flops become scan flops before the core is sized, so that the 54% counts
# them as built.
export PRE_FLOORPLAN_TCL = $(PARTITION_DIR)/scan_replace.tcl
# The core was sized from a utilization of 54%: (standard-cell area + macro
# area) / core area, in the 1,000 x 730 um proportion of the first estimate.
# With 225,000 um2 of scan-inserted cells and the 96,300 um2 SRAM, the flow's
# CORE_UTILIZATION = 54 gave a core of 941.76 x 684.18 um (1,962 sites of
# 0.48 um by 181 rows of 3.78 um; tie cells come after sizing and add about
# one point). That core is now fixed, so that the chip floorplan, which
# places four of these partitions, does not move when the cell count does.
# Margins of 3.36 um at the sides and 3.78 um above and below keep the die
# edges on the 0.48 um and 0.42 um track grids.
export DIE_AREA = 0 0 948.48 691.74
export CORE_AREA = 3.36 3.78 945.12 687.96
export MAKE_TRACKS = $(PARTITION_DIR)/tracks.tcl
export FASTROUTE_TCL = $(PARTITION_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export IO_CONSTRAINTS = $(PARTITION_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Macro placement and rows
# Rows are cut 12 um below the SRAM, so that the cells leave its pins on
# the bottom edge a routing channel.
export MACRO_PLACEMENT_TCL = $(PARTITION_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 12 12
export TAPCELL_TCL = $(PARTITION_DIR)/tapcell.tcl

# Power grid
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_DIR)/check_supply.tcl

# Placement
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PARTITION_DIR)/spares.tcl
export PRE_GLOBAL_PLACE_TCL = $(PARTITION_DIR)/link_flops.tcl
export POST_DETAIL_PLACE_TCL = $(PARTITION_DIR)/place_repair.tcl

# Repair
# Slew is repaired to 80% of the Liberty limit. Antenna diodes, added after
# detailed routing, loaded a nor4_1 that drove 450 um of wire from 2.45 ns
# to 2.73 ns of slew at the slow corner, over the 2.51 ns limit.
export SLEW_MARGIN = 20
# Setup is repaired to 0.45 ns at every stage. The receive buffer's read
# path from u_rxbuf.dout_low through the ECC syndrome to its queue drives 70
# to 130 fF from single-strength cells, and sign-off, at maximum RC, read it
# 0.42 ns worse than the flow's own final report (-0.09 ns against +0.33 ns
# in the third gated layout, repaired to 0.1 ns at global routing).
export SETUP_SLACK_MARGIN = 0.45

# Clock tree
# The tree builder takes the 432 clock gates of the transmit-buffer store
# for macro sinks, and on its own it then builds a tree of three buf_16
# behind every gate for five flops. Only the clock ports' nets get a tree,
# so a gate drives its flops directly, and the gates are clustered like
# registers. CTS_ARGS replaces the flow's own arguments, so the cluster size
# and buffer distance of the common settings are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -macro_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter 50 \
  -clk_nets {clk_core clk_link clk_cfg rx_clk}
export POST_CTS_TCL = $(PARTITION_DIR)/post_cts.tcl
