# Chip flow, run from the project root:
#   make -f flow/spw_router.mk chip-place
# or from flow/Makefile, which includes this file. Each stage keeps its
# database in build/spw_router/results and runs again only when the content
# of its inputs changes, as in the partition flow.

CHIP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHIP_ROOT := $(abspath $(CHIP_FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow

CHIP_DIR := $(CHIP_FLOW_DIR)/spw_router
CHIP_BUILD := $(CHIP_ROOT)/build/spw_router
CHIP_RESULTS := $(CHIP_BUILD)/results
CHIP_STAMPS := $(CHIP_BUILD)/stamps
CHIP_VIEWS := $(CHIP_ROOT)/build/spw_port/views
PARTITION_LEF := $(CHIP_VIEWS)/spw_port.lef

CHIP_ORFS = $(MAKE) --no-print-directory -C $(CHIP_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CHIP_DIR)/config.mk \
  WORK_HOME=$(CHIP_BUILD) \
  RESULTS_DIR=$(CHIP_RESULTS) \
  LOG_DIR=$(CHIP_BUILD)/logs \
  REPORTS_DIR=$(CHIP_BUILD)/reports \
  OBJECTS_DIR=$(CHIP_BUILD)/objects \
  PARTITION_VIEWS=$(CHIP_VIEWS)

.PHONY: chip chip-abstract chip-synth chip-floorplan chip-place chip-cts chip-grt chip-route chip-clock chip-eco chip-final chip-gds chip-check chip-early chip-image chip-clean
chip: chip-gds chip-check

chip-abstract: $(CHIP_VIEWS)/spw_port.lef
chip-synth: $(CHIP_RESULTS)/1_synth.odb
chip-floorplan: $(CHIP_RESULTS)/2_floorplan.odb
chip-place: $(CHIP_RESULTS)/3_place.odb
chip-cts: $(CHIP_RESULTS)/4_cts.odb
chip-grt: $(CHIP_RESULTS)/5_1_grt.odb
chip-route: $(CHIP_RESULTS)/5_3_fillcell.odb
chip-clock: $(CHIP_RESULTS)/5_4_clock.odb
chip-eco: $(CHIP_RESULTS)/5_route.odb
chip-final: $(CHIP_RESULTS)/6_final.odb
chip-gds: $(CHIP_RESULTS)/6_chip.gds

# Stage inputs
CHIP_SETTINGS := $(CHIP_FLOW_DIR)/common.mk $(CHIP_DIR)/config.mk
CHIP_RTL := $(sort $(wildcard $(CHIP_ROOT)/rtl/top/*.v $(CHIP_ROOT)/rtl/lib/*.v))
CHIP_PARTITION_DB := $(firstword $(wildcard $(addprefix $(CHIP_ROOT)/build/spw_port/results/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb 2_3_floorplan_tapcell.odb)))

CHIP_abstract_INPUTS := $(CHIP_PARTITION_DB) $(wildcard $(CHIP_ROOT)/build/spw_port/results/6_final.spef) $(CHIP_FLOW_DIR)/spw_port/abstract.tcl \
  $(CHIP_ROOT)/constraints/spw_port_func.sdc $(CHIP_FLOW_DIR)/spw_port/pins.tcl
CHIP_synth_INPUTS := $(CHIP_STAMPS)/abstract.hash $(CHIP_SETTINGS) $(CHIP_RTL) \
  $(CHIP_ROOT)/constraints/spw_router_func.sdc \
  $(CHIP_DIR)/check_constraints.tcl $(CHIP_DIR)/check_timing_setup.tcl
CHIP_floorplan_INPUTS := $(CHIP_STAMPS)/synth.hash $(CHIP_SETTINGS) \
  $(addprefix $(CHIP_DIR)/,scan_replace.tcl scan_clock.tcl fastroute.tcl pad.tcl keepout.tcl macro_place.tcl rows.tcl pdn.tcl check_supply.tcl) \
  $(CHIP_FLOW_DIR)/spw_port/tracks.tcl
CHIP_place_INPUTS := $(CHIP_STAMPS)/floorplan.hash $(CHIP_SETTINGS) $(CHIP_FLOW_DIR)/spares.tcl \
  $(addprefix $(CHIP_DIR)/,spares.tcl scan_stitch.tcl check_placed.tcl check_supply.tcl check_timing_setup.tcl)
CHIP_cts_INPUTS := $(CHIP_STAMPS)/place.hash $(CHIP_SETTINGS) $(CHIP_DIR)/post_cts.tcl $(CHIP_FLOW_DIR)/clock_fanout.tcl \
  $(CHIP_ROOT)/constraints/spw_router_func.sdc
CHIP_grt_INPUTS := $(CHIP_STAMPS)/cts.hash $(CHIP_SETTINGS) $(CHIP_DIR)/pre_global_route.tcl $(CHIP_DIR)/partition_antennas.tcl
CHIP_route_INPUTS := $(CHIP_STAMPS)/grt.hash $(CHIP_SETTINGS)
CHIP_clock_INPUTS := $(CHIP_STAMPS)/route.hash $(CHIP_SETTINGS) \
  $(addprefix $(CHIP_DIR)/,eco_clock.tcl clock_lib.tcl eco_route.tcl) $(CHIP_ROOT)/constraints/spw_router_func.sdc
CHIP_eco_INPUTS := $(CHIP_STAMPS)/clock.hash $(CHIP_SETTINGS) $(addprefix $(CHIP_DIR)/,eco.tcl eco_route.tcl) \
  $(CHIP_ROOT)/constraints/spw_router_func.sdc $(CHIP_ROOT)/constraints/spw_router_shift.sdc
CHIP_final_INPUTS := $(CHIP_STAMPS)/eco.hash $(CHIP_SETTINGS) $(wildcard $(CHIP_ROOT)/build/spw_port/results/6_final.gds)
CHIP_gds_INPUTS := $(CHIP_STAMPS)/final.hash $(CHIP_DIR)/seal_fill.py

# Hash stamps
# Paths count relative to the repository and the PDK, as in the partition flow.
chip_stamp_names = $(patsubst $(PDK_ROOT)/%,PDK/%,$(patsubst $(CHIP_ROOT)/%,%,$(1)))

$(CHIP_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo $(call chip_stamp_names,$(CHIP_$*_INPUTS)); cat $(CHIP_$*_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "chip stage $* is out of date"; fi

$(CHIP_STAMPS)/synth.hash: $(CHIP_STAMPS)/abstract.hash
$(CHIP_STAMPS)/floorplan.hash: $(CHIP_STAMPS)/synth.hash
$(CHIP_STAMPS)/place.hash: $(CHIP_STAMPS)/floorplan.hash
$(CHIP_STAMPS)/cts.hash: $(CHIP_STAMPS)/place.hash
$(CHIP_STAMPS)/grt.hash: $(CHIP_STAMPS)/cts.hash
$(CHIP_STAMPS)/route.hash: $(CHIP_STAMPS)/grt.hash
$(CHIP_STAMPS)/clock.hash: $(CHIP_STAMPS)/route.hash
$(CHIP_STAMPS)/eco.hash: $(CHIP_STAMPS)/clock.hash
$(CHIP_STAMPS)/final.hash: $(CHIP_STAMPS)/eco.hash
$(CHIP_STAMPS)/gds.hash: $(CHIP_STAMPS)/final.hash

.PHONY: FORCE
FORCE:

# Partition views
# The hand-off views of spw_port, which the chip reads, are written here from
# the partition's newest database. One session a corner, so that no view
# takes another corner's delays. The slow one runs first, since it also
# places an unplaced partition roughly.
# While the partition is being rebuilt and has no database, the views from
# its last database are kept.
$(CHIP_VIEWS)/spw_port.lef: $(CHIP_STAMPS)/abstract.hash
	@mkdir -p $(CHIP_VIEWS)
ifeq ($(CHIP_PARTITION_DB),)
	@test -f $@ || { echo "no spw_port database and no earlier views"; exit 1; }
	@echo "no spw_port database: keeping the views written from $$(grep -ho "corner from .*" $(CHIP_VIEWS)/typ.log)"
	@touch $@
else
	for corner in slow typ fast; do \
	  PROJECT_ROOT=$(CHIP_ROOT) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CHIP_VIEWS) \
	    openroad -no_init -exit -threads 8 $(CHIP_FLOW_DIR)/spw_port/abstract.tcl > $(CHIP_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
endif

# Stages
$(CHIP_RESULTS)/1_synth.odb: $(CHIP_STAMPS)/synth.hash
	$(CHIP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Each stage also waits for the database before it, so that a change early
# in the chain is carried through.
$(CHIP_RESULTS)/1_synth.odb: $(CHIP_VIEWS)/spw_port.lef

$(CHIP_RESULTS)/2_floorplan.odb: $(CHIP_STAMPS)/floorplan.hash $(CHIP_RESULTS)/1_synth.odb
	$(CHIP_ORFS) do-floorplan

$(CHIP_RESULTS)/3_place.odb: $(CHIP_STAMPS)/place.hash $(CHIP_RESULTS)/2_floorplan.odb
	$(CHIP_ORFS) do-place

$(CHIP_RESULTS)/4_cts.odb: $(CHIP_STAMPS)/cts.hash $(CHIP_RESULTS)/3_place.odb
	$(CHIP_ORFS) do-cts

# Global routing is judged on its own before the detailed router starts.
$(CHIP_RESULTS)/5_1_grt.odb: $(CHIP_STAMPS)/grt.hash $(CHIP_RESULTS)/4_cts.odb
	$(CHIP_ORFS) do-5_1_grt

$(CHIP_RESULTS)/5_3_fillcell.odb: $(CHIP_STAMPS)/route.hash $(CHIP_RESULTS)/5_1_grt.odb
	$(CHIP_ORFS) do-5_2_route do-5_3_fillcell

# ECO stage on the routed database: clock balancing on the extraction, then
# hold, setup and electrical repair, each with its own incremental reroute
$(CHIP_RESULTS)/5_4_clock.odb: $(CHIP_STAMPS)/clock.hash $(CHIP_RESULTS)/5_3_fillcell.odb
	$(CHIP_ORFS) run RUN_SCRIPT=$(CHIP_DIR)/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_clock

$(CHIP_RESULTS)/5_route.odb: $(CHIP_STAMPS)/eco.hash $(CHIP_RESULTS)/5_4_clock.odb
	$(CHIP_ORFS) run RUN_SCRIPT=$(CHIP_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(CHIP_RESULTS)/6_final.odb: $(CHIP_STAMPS)/final.hash $(CHIP_RESULTS)/5_route.odb
	$(CHIP_ORFS) do-finish do-gds

# Seal ring and fill
# Both go into the chip's top cell in a GDS of their own, beside the flow's
# 6_final.gds, which stays equal to the database.
$(CHIP_RESULTS)/6_chip.gds: $(CHIP_STAMPS)/gds.hash $(CHIP_RESULTS)/6_final.odb
	cd $(CHIP_BUILD) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -e -n sg13g2 -zz -rd output=$@ -rd def_file=$(CHIP_RESULTS)/6_final.def \
	  -rd lef_file=$(PARTITION_LEF) -r $(CHIP_DIR)/seal_fill.py $(CHIP_RESULTS)/6_final.gds \
	  > $(CHIP_BUILD)/logs/6_seal_fill.log 2>&1

# One stage of the flow alone, without the stages before it, for a rerun
# of a stage whose database before it is current
chip-step-%:
	$(CHIP_ORFS) $*

# Checks of the placed chip
chip-check: $(CHIP_RESULTS)/3_place.odb
	cd $(CHIP_ROOT) && openroad -no_init -exit -threads 8 scripts/check_chip_floorplan.tcl

chip-early: $(CHIP_RESULTS)/1_synth.odb
	cd $(CHIP_ROOT) && signoff run signoff/spw_router.toml --early build/spw_router/results/1_2_yosys.v

# Pictures of the placed and the finished chip for the documents
chip-image: $(CHIP_RESULTS)/3_place.odb $(CHIP_RESULTS)/6_final.odb
	IMAGE_DB=$(CHIP_RESULTS)/3_place.odb IMAGE_FILE=$(CHIP_ROOT)/doc/images/chip_place.png IMAGE_RESOLUTION=3.0 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(CHIP_DIR)/image.tcl
	IMAGE_DB=$(CHIP_RESULTS)/6_final.odb IMAGE_FILE=$(CHIP_ROOT)/doc/images/chip_final.png IMAGE_RESOLUTION=3.0 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(CHIP_DIR)/image.tcl

chip-clean:
	rm -rf $(CHIP_BUILD)
