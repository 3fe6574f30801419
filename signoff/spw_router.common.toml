# Chip spw_router: settings shared by release 1.5 and its metal-only revision

patience = 4

# clk_link and clk_cfg are divided from clk_core, and every one of their
# rising edges is a clk_core rising edge, so paths among the three are timed
# as synchronous.
related_clocks = [["clk_cfg", "clk_core"], ["clk_link", "clk_core"]]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The partition, a hardened block: its routed GDS, and the views written of
# that database, one corner per session
[[macro]]
name = "spw_port"
gds = "build/spw_port/results/6_final.gds"
lef = "build/spw_port/views/spw_port.lef"
lib = { slow = "build/spw_port/views/spw_port_slow.lib", typical = "build/spw_port/views/spw_port_typ.lib", fast = "build/spw_port/views/spw_port_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/spw_router_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spw_router_shift.sdc"]

# Supply
# The core ring takes each supply from its four pads, two on the north side
# and two on the south side. Each source is the centre line of the 12 um
# ring level with a pad's centre.
[power]
sources.VDD = [["TopMetal2", 830.0, 2590.34], ["TopMetal2", 1930.0, 2590.34], ["TopMetal2", 840.0, 335.38], ["TopMetal2", 2072.0, 335.38]]
sources.VSS = [["TopMetal2", 1105.0, 2573.34], ["TopMetal2", 2205.0, 2573.34], ["TopMetal2", 952.0, 352.38], ["TopMetal2", 2184.0, 352.38]]

# pad cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Scan
# Flops become mux-D scan flops and chains 0 and 1 are stitched through the
# top in the layout flow. Chains 2 to 5 run through the partitions and end
# on one clk_core flop of the top each, ahead of the pad.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and scan-out stages are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves from one clock tree to another; transparent while the launching clock is low"

# Board loads above the output pads' Liberty range; their tables reach it
[[timing.macro_pin]]
name = ["u_pad_spw_dout*/pad", "u_pad_spw_sout*/pad", "u_pad_scan_out*/pad"]
reason = "10 pF board load on the link and scan outputs, beyond the 0.7 to 2.6 pF limit of the pad's Liberty; its tables reach 30 pF"

# Drivers and loads of every pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Test pins are static in functional mode
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode", "clk_scan"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

# Shift mode at 40 ns
# The tester drives its inputs between 5 and 10 ns after the clk_scan edge
# at the pin and samples the outputs 10 ns before the next one.
[[timing.port]]
name = ["scan_in*", "spw_din*", "spw_sin*"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["scan_out*", "spw_dout*", "spw_sout*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pad reset asserts every domain at once and is released through one rst_sync per domain and per port"

[[crossing]]
scheme = "other"
from = ["spw_din*"]
reason = "Din is sampled only inside the partition, on the receive clock that it forms with Sin at the XOR beside the pads"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_port*.scan_in"]
reason = "a partition's scan input reaches only the scan mux of its first chain flop, which scan_en, held low in this mode, deselects"

[[crossing]]
scheme = "other"
from = ["u_clk_rst_ctrl.g_port*.u_sync_link.stage2"]
to = ["u_port*.rst_link_n"]
reason = "the link reset leaves its clk_core synchronizer, and the partition's receiver takes it through a synchronizer of its own on the receive clock"

# clk_core and clk_cfg
# The crossings tool takes clk_cfg, whose divider is not a plain toggle,
# for a domain of its own. Every path between the two is timed in one
# clk_core period, as the same clock's.
[[crossing]]
scheme = "other"
from = [
  "u_cfg_regs.tc_write_data",
  "u_cfg_regs.tc_write",
  "u_switch.g_output[*].u_output.blocked",
  "u_rmap_target.tbl_req",
  "u_switch.u_timeout.expired",
  "u_switch.u_table.tbl_ack",
  "u_pktmem.mem_ack",
  "u_pktmem.mem_rdata",
  "u_switch.u_table.tbl_rdata",
  "u_pktmem.mem_error",
  "u_rmap_port0.reply_rd_ptr",
  "u_rmap_port0.reply_mem",
  "u_rmap_port0.reply_wr_ptr",
  "u_rmap_port0.cmd_rd_ptr",
  "u_rmap_port0.cmd_wr_ptr",
  "u_rmap_port0.cmd_mem",
  "u_cfg_regs.control",
  "u_rmap_target.bus_write",
  "u_rmap_target.bus_wdata",
  "u_rmap_target.mem_req",
  "u_rmap_target.bus_address",
  "u_tc_ctrl.tc_tx_data",
  "u_mem_corrected_total.total",
  "u_mem_uncorrected_total.total",
  "u_tbl_corrected_total.total",
  "u_tbl_uncorrected_total.total",
  "u_spill_timeout_total.total",
  "u_spill_address_total.total",
]
reason = "clk_cfg is clk_core divided by four, edge aligned, so these are synchronous paths, timed at one clk_core period"

[[crossing]]
scheme = "reset"
from = ["u_clk_rst_ctrl.hold", "u_clk_rst_ctrl.u_sync_cfg.stage2", "u_clk_rst_ctrl.u_sync_core.stage2"]
reason = "soft and domain resets from clk_cfg and clk_core registers enter the other domains only at their rst_sync chains"
