{
  "top": "kiruna_drs",
  "files": [
    "build/release-2.3/src/rtl/drs_pkg.sv",
    "build/release-2.3/src/rtl/drs_clock_mux.sv",
    "build/release-2.3/src/rtl/drs_reset_sync.sv",
    "build/release-2.3/src/rtl/drs_sync.sv",
    "build/release-2.3/src/rtl/drs_clock_gate.sv",
    "build/release-2.3/src/rtl/drs_bx_timer.sv",
    "build/release-2.3/src/rtl/drs_rx_fifo.sv",
    "build/release-2.3/src/rtl/drs_rx_control.sv",
    "build/release-2.3/src/rtl/drs_rx_start.sv",
    "build/release-2.3/src/rtl/drs_lb_sram.sv",
    "build/release-2.3/src/rtl/drs_latency_buffer.sv",
    "build/release-2.3/src/rtl/drs_accept_queue.sv",
    "build/release-2.3/src/rtl/drs_readout.sv",
    "build/release-2.3/src/rtl/drs_lane_packer.sv",
    "build/release-2.3/src/rtl/drs_dr_sram.sv",
    "build/release-2.3/src/rtl/drs_derandomizer.sv",
    "build/release-2.3/src/rtl/drs_occupancy_predictor.sv",
    "build/release-2.3/src/rtl/drs_crc16.sv",
    "build/release-2.3/src/rtl/drs_link_scheduler.sv",
    "build/release-2.3/src/rtl/drs_fb_sram.sv",
    "build/release-2.3/src/rtl/drs_uplink_tx.sv",
    "build/release-2.3/src/rtl/drs_axi_slave.sv",
    "build/release-2.3/src/rtl/drs_config_regs.sv",
    "build/release-2.3/src/rtl/drs_counters.sv",
    "build/release-2.3/src/rtl/kiruna_drs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "clk_rx",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.632,
      "target_ns": 16.632
    },
    {
      "port": "clk_tx",
      "period_ns": 24.948,
      "target_ns": 24.948
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kiruna_drs_tb",
    "files": [
      "build/release-2.3/src/tb/drs_model.sv",
      "build/release-2.3/src/tb/kiruna_drs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/reserve_cases.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=burst",
      "+test=throttle",
      "+test=orbit",
      "+test=rx_phase",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=tx_reset",
      "+test=link_order",
      "+test=cfg_reset",
      "+test=all_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/release-2.3/src/tb/drs_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "release/2.3/config.mk",
    "sdc": [
      "constraints/kiruna_drs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
