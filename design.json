{
  "top": "ufr",
  "files": [
    "rtl/ufr_aligner.sv",
    "rtl/ufr_axil.sv",
    "rtl/ufr_block_dec.sv",
    "rtl/ufr_buf_mgr.sv",
    "rtl/ufr_clear_engine.sv",
    "rtl/ufr_clock_gate.sv",
    "rtl/ufr_crc32.sv",
    "rtl/ufr_desc_queue.sv",
    "rtl/ufr_drain.sv",
    "rtl/ufr_lane_arb.sv",
    "rtl/ufr_lane_fifo.sv",
    "rtl/ufr_lane_rx.sv",
    "rtl/ufr_out_fifo.sv",
    "rtl/ufr_regs.sv",
    "rtl/ufr_reset_delay.sv",
    "rtl/ufr_reset_sync.sv",
    "rtl/ufr_root_gates.sv",
    "rtl/ufr_saturating_counter.sv",
    "rtl/ufr_sram_count.sv",
    "rtl/ufr_sram_frame.sv",
    "rtl/ufr_sram_llid.sv",
    "rtl/ufr_sync.sv",
    "rtl/ufr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core_i",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_ctrl_i",
      "period_ns": 1.418,
      "target_ns": 1.418
    },
    {
      "port": "lane0_clk_i",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "lane1_clk_i",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_core_ni",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_ni",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane0_ni",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_ni",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ufr_tb",
    "files": [
      "tb/ufr_ref_pkg.sv",
      "tb/ufr_traffic_pkg.sv",
      "tb/ufr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=errors",
      "+test=overflow",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_lane",
      "+test=registers",
      "+test=backpressure",
      "+test=mix",
      "+test=gaps",
      "+test=counters"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ufr_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/ufr_func.sdc",
      "constraints/ufr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_load_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
