{
  "top": "spw_port",
  "files": [
    "rtl/lib/clk_gate.v",
    "rtl/lib/sync_2ff.v",
    "rtl/lib/rst_sync.v",
    "rtl/lib/secded_enc.v",
    "rtl/lib/secded_dec.v",
    "rtl/lib/sram_2p_256x32.v",
    "rtl/port/spw_char_rx.v",
    "rtl/port/spw_credit.v",
    "rtl/port/spw_disconnect.v",
    "rtl/port/spw_link_fsm.v",
    "rtl/port/spw_rx_ds.v",
    "rtl/port/spw_rx_fifo.v",
    "rtl/port/spw_rxbuf.v",
    "rtl/port/spw_scrub.v",
    "rtl/port/spw_tx.v",
    "rtl/port/spw_txbuf.v",
    "rtl/port/spw_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_link",
      "period_ns": 15.036,
      "target_ns": 15.036
    },
    {
      "port": "clk_cfg",
      "period_ns": 30.072,
      "target_ns": 30.072
    },
    {
      "port": "rx_clk",
      "period_ns": 30.072,
      "target_ns": 30.072
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_switch_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spw_port_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
      "tb/spw_ds_partner.sv",
      "tb/spw_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=startup",
      "+test=slow_partner",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_cfg",
      "+test=restart",
      "+test=skew_jitter",
      "+test=ecc",
      "+test=cutoff",
      "+test=txfull",
      "+test=link_control",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/spw_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/spw_port/config.mk",
    "sdc": [
      "constraints/spw_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_credit_loop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}