# spw_port flow in stages, from the project root: make -f flow/Makefile place

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow

PORT_DIR := $(FLOW_DIR)/spw_port
PORT_BUILD := $(PROJECT_ROOT)/build/spw_port
PORT_STAMPS := $(PORT_BUILD)/stamps
PORT_RESULTS := $(PORT_BUILD)/results

PORT_ORFS = $(MAKE) --no-print-directory -C $(PORT_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PORT_DIR)/config.mk \
  WORK_HOME=$(PORT_BUILD) \
  RESULTS_DIR=$(PORT_RESULTS) \
  LOG_DIR=$(PORT_BUILD)/logs \
  REPORTS_DIR=$(PORT_BUILD)/reports \
  OBJECTS_DIR=$(PORT_BUILD)/objects

.PHONY: all synth floorplan place cts grt route finish views check early image clean
all: place check

synth: $(PORT_RESULTS)/1_synth.odb
floorplan: $(PORT_RESULTS)/2_floorplan.odb
place: $(PORT_RESULTS)/3_place.odb
cts: $(PORT_RESULTS)/4_cts.odb
grt: $(PORT_RESULTS)/5_1_grt.odb
route: $(PORT_RESULTS)/5_route.odb
finish: $(PORT_RESULTS)/6_final.gds

# Stage inputs
PORT_SETTINGS := $(FLOW_DIR)/common.mk $(PORT_DIR)/config.mk
PORT_RTL := $(sort $(wildcard $(PROJECT_ROOT)/rtl/port/*.v $(PROJECT_ROOT)/rtl/lib/*.v))
PORT_PLATFORM_FILL := $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
PORT_FILL_RULES := $(PORT_BUILD)/objects/fill_rules.json
PORT_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

synth_INPUTS := $(PORT_SETTINGS) $(PORT_RTL) \
  $(PROJECT_ROOT)/constraints/spw_port_func.sdc \
  $(PORT_DIR)/check_constraints.tcl $(PORT_DIR)/check_timing_setup.tcl
floorplan_INPUTS := $(PORT_STAMPS)/synth.hash $(PORT_SETTINGS) $(PORT_SRAM_LEF) \
  $(addprefix $(PORT_DIR)/,tracks.tcl fastroute.tcl scan_replace.tcl pins.tcl macro_place.tcl tapcell.tcl pdn.tcl check_supply.tcl)
place_INPUTS := $(PORT_STAMPS)/floorplan.hash $(PORT_SETTINGS) $(FLOW_DIR)/spares.tcl \
  $(addprefix $(PORT_DIR)/,scan_stitch.tcl link_flops.tcl spares.tcl place_repair.tcl check_placed.tcl check_supply.tcl check_timing_setup.tcl)
cts_INPUTS := $(PORT_STAMPS)/place.hash $(PORT_SETTINGS) $(PORT_DIR)/post_cts.tcl $(FLOW_DIR)/clock_fanout.tcl
grt_INPUTS := $(PORT_STAMPS)/cts.hash $(PORT_SETTINGS) $(PORT_DIR)/fastroute.tcl
route_INPUTS := $(PORT_STAMPS)/grt.hash $(PORT_SETTINGS)
finish_INPUTS := $(PORT_STAMPS)/route.hash $(PORT_SETTINGS) $(PORT_DIR)/fill_rules.py $(PORT_PLATFORM_FILL)

# Hash stamps
# Each stage keeps its database in build/spw_port/results/ and runs again
# only when the content of its inputs changes. Its stamp is rewritten only
# when the hash of the names and contents of those inputs differs from the
# one it holds, so a date alone never reruns a stage. Paths are hashed
# relative to the repository, the PDK and the flow, so that a build folder
# serves any checkout of the same sources.
stamp_names = $(patsubst $(FLOW_HOME)/%,FLOW/%,$(patsubst $(PDK_ROOT)/%,PDK/%,$(patsubst $(PROJECT_ROOT)/%,%,$(1))))

$(PORT_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo $(call stamp_names,$($*_INPUTS)); cat $($*_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* is out of date"; fi

$(PORT_STAMPS)/floorplan.hash: $(PORT_STAMPS)/synth.hash
$(PORT_STAMPS)/place.hash: $(PORT_STAMPS)/floorplan.hash
$(PORT_STAMPS)/cts.hash: $(PORT_STAMPS)/place.hash
$(PORT_STAMPS)/grt.hash: $(PORT_STAMPS)/cts.hash
$(PORT_STAMPS)/route.hash: $(PORT_STAMPS)/grt.hash
$(PORT_STAMPS)/finish.hash: $(PORT_STAMPS)/route.hash

.PHONY: FORCE
FORCE:

# Stages
# The previous stage's database is an order-only prerequisite. It must
# exist, but its date alone never reruns a stage; its inputs' hash does.
$(PORT_RESULTS)/1_synth.odb: $(PORT_STAMPS)/synth.hash
	$(PORT_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_STAMPS)/floorplan.hash | $(PORT_RESULTS)/1_synth.odb
	$(PORT_ORFS) do-floorplan

$(PORT_RESULTS)/3_place.odb: $(PORT_STAMPS)/place.hash | $(PORT_RESULTS)/2_floorplan.odb
	$(PORT_ORFS) do-place

$(PORT_RESULTS)/4_cts.odb: $(PORT_STAMPS)/cts.hash | $(PORT_RESULTS)/3_place.odb
	$(PORT_ORFS) do-cts

$(PORT_RESULTS)/5_1_grt.odb: $(PORT_STAMPS)/grt.hash | $(PORT_RESULTS)/4_cts.odb
	$(PORT_ORFS) do-5_1_grt

$(PORT_RESULTS)/5_route.odb: $(PORT_STAMPS)/route.hash | $(PORT_RESULTS)/5_1_grt.odb
	$(PORT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Density fill on every layer but TopMetal2, which the chip fills
# (fill_rules.py)
$(PORT_RESULTS)/6_final.gds: $(PORT_STAMPS)/finish.hash | $(PORT_RESULTS)/5_route.odb
	@mkdir -p $(dir $(PORT_FILL_RULES))
	python3 $(PORT_DIR)/fill_rules.py $(PORT_PLATFORM_FILL) $(PORT_FILL_RULES)
	$(PORT_ORFS) FILL_CONFIG=$(PORT_FILL_RULES) do-finish do-gds

# Hand-off views
# The LEF and the Liberty of each corner are written by the chip flow's
# abstract rule from the newest database, here the routed one.
views: $(PORT_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/spw_router.mk chip-abstract

# Picture of the finished partition for the documents
image: $(PORT_RESULTS)/6_final.gds
	IMAGE_DB=$(PORT_RESULTS)/6_final.odb IMAGE_FILE=$(PROJECT_ROOT)/doc/images/port_final.png IMAGE_RESOLUTION=1.0 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/spw_router/image.tcl

# Checks of the placed partition
check: $(PORT_RESULTS)/3_place.odb
	cd $(PROJECT_ROOT) && openroad -no_init -exit -threads 8 scripts/check_floorplan.tcl

early: $(PORT_RESULTS)/3_place.odb
	cd $(PROJECT_ROOT) && signoff run signoff/spw_port.toml --early build/spw_port/results/3_place.odb

clean:
	rm -rf $(PORT_BUILD)
