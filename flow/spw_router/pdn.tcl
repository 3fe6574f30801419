# Power grid of the chip
# A core ring on the two top metals takes the supply from the pads. Metal1
# rails under the rows join a mesh of TopMetal1 and TopMetal2 straps that
# crosses the whole core, the kept corner included. The TopMetal1 pitch of
# 25.2 um reaches the 28 um row strips along the core's edges, which pdngen
# otherwise tries to repair one by one for half an hour. Partitions bring their
# supply pins up on TopMetal1 and are joined from the TopMetal2 straps only.
# The top's SRAMs get Metal5 straps across their Metal4 supply pins.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# SRAM periphery and array both run from the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring, rails and mesh
# The partitions draw about 116 mW of the chip's 140 mW, all through the
# TopMetal2 straps that cross them and the ring, so the rings are 12 um wide
# and the TopMetal2 straps 8 um, to keep the chip's share of IR drop under
# 2.0% at the partitions' pins (with their current set in
# scripts/check_ir.tcl). The ring runs on TopMetal2 along the north and south
# sides, where its two 12 um lines run side by side over the core's width:
# rule TM2.bR asks 5.0 um between TopMetal2 lines wider than 5.0 um over a
# run of more than 50 um, so the rings stand 5.0 um apart. Offset, rings and
# space take 33.5 um of the 42.88 um between core and pads.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 8.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Partitions
define_pdn_grid -name partition_grid -macro -cells spw_port -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# SRAMs in their own orientation
# Metal5 straps every 20 um cross each Metal4 supply pin several times.
define_pdn_grid -name sram_grid -macro -orient {R0 MX MY R180} \
  -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Turned staging SRAM
# Its supply pins run across on Metal4 after the turn, along Metal5's own
# direction, so upright TopMetal1 straps every 20 um cross them instead.
define_pdn_grid -name turned_sram_grid -macro -orient {R90 R270 MXR90 MYR90} \
  -cells RM_IHPSG13_1P_256x48_c2_bm_bist \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid turned_sram_grid -layer TopMetal1 -width 2.2 -pitch 20.0 -offset 8.0
add_pdn_connect -grid turned_sram_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid turned_sram_grid -layers {TopMetal1 TopMetal2}

# The flow runs pdngen itself once this file is read. A second run over the
# finished grid fails to repair its own channels.
