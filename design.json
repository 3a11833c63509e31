{
  "top": "oropesa_isp",
  "files": [
    "rtl/oropesa_pkg.sv",
    "rtl/axi_fifo.sv",
    "rtl/axi_mgr.sv",
    "rtl/best_update.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/color_crosstalk.sv",
    "rtl/color_interpolate.sv",
    "rtl/color_path.sv",
    "rtl/ft_pipe.sv",
    "rtl/ir_diff.sv",
    "rtl/motion_search.sv",
    "rtl/pix_in.sv",
    "rtl/ref_rows.sv",
    "rtl/reset_sync.sv",
    "rtl/sad_engine.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_sp_1024x64.sv",
    "rtl/strip_buf.sv",
    "rtl/strip_input.sv",
    "rtl/strip_luma_blocks.sv",
    "rtl/strip_on_blocks.sv",
    "rtl/strip_ring.sv",
    "rtl/strip_window.sv",
    "rtl/strip_write_stream.sv",
    "rtl/sync_2ff.sv",
    "rtl/oropesa_isp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "ft_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ft_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oropesa_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/ft_traffic.sv",
      "tb/oropesa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullrate +block_cycles_limit=208",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_ft",
      "+test=edges",
      "+test=panning",
      "+test=noref +drain_hold=1000",
      "+test=bias",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/oropesa_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
