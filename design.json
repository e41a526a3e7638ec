{
  "top": "woodchuck",
  "files": [
    "rtl/wc_sync.sv",
    "rtl/wc_reset_sync.sv",
    "rtl/wc_clock_gate.sv",
    "rtl/wc_clock_mux.sv",
    "rtl/wc_clock_invert.sv",
    "rtl/wc_scan_enable.sv",
    "rtl/wc_scan_out.sv",
    "rtl/wc_async_fifo.sv",
    "rtl/wc_pix_port.sv",
    "rtl/wc_parser.sv",
    "rtl/wc_distributor.sv",
    "rtl/wc_sram_e.sv",
    "rtl/wc_sram_t.sv",
    "rtl/wc_sram_d.sv",
    "rtl/wc_lane_window.sv",
    "rtl/wc_lane_line.sv",
    "rtl/wc_lane_decide.sv",
    "rtl/wc_lane_diffuse.sv",
    "rtl/wc_lane.sv",
    "rtl/wc_drop_packer.sv",
    "rtl/wc_head_port.sv",
    "rtl/wc_core.sv",
    "rtl/wc_pad_in.sv",
    "rtl/wc_pad_out.sv",
    "rtl/woodchuck.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "head_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "woodchuck_tb",
    "files": [
      "tb/woodchuck_tb_cases.sv",
      "tb/woodchuck_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=wide",
      "+test=head_ready",
      "+test=pause",
      "+test=overflow",
      "+test=table_in_page",
      "+test=late_core_clk",
      "+test=errors +scan_en=1",
      "+test=resets",
      "+test=abort",
      "+test=first_page_unloaded"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/woodchuck_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/woodchuck_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
