{
  "top": "flexe_deskew",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/gray_encode.sv",
    "rtl/gray_decode.sv",
    "rtl/held_data_sync.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/crc16_check.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/staging_fifo.sv",
    "rtl/ingress_port.sv",
    "rtl/write_gearbox.sv",
    "rtl/phy_buffer.sv",
    "rtl/read_correct.sv",
    "rtl/egress_gearbox.sv",
    "rtl/phy_lane.sv",
    "rtl/tod_sync.sv",
    "rtl/epoch_exchange.sv",
    "rtl/align_ctrl.sv",
    "rtl/peer_fifo.sv",
    "rtl/peer_link.sv",
    "rtl/apb_regs.sv",
    "rtl/flexe_deskew.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pll_a",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_pll_b",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "clk_tod",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "clk_prx",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tod_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_prx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flexe_deskew_tb",
    "files": [
      "tb/flexe_deskew_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/pcs_source.sv",
      "tb/sister_chip.sv",
      "tb/flexe_deskew_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mode_b,peer_pair",
      "+test=skew_a,fill_peak",
      "+test=ppm_plus,tod_wrap",
      "+test=ppm_minus,anchor_lost",
      "+test=crc,crc_pairs",
      "+test=secded,inject_arm",
      "+test=tod_jump,release_max,peer_mode",
      "+test=reset_each",
      "+test=reset_core",
      "+test=reset_all,release_drop",
      "+test=apb,lead_gap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flexe_deskew_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mode_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
