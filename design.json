{
  "top": "oropesa_isp",
  "files": [
    "rtl/oropesa_pkg.sv",
    "rtl/sram_sp_1024x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/pix_in.sv",
    "rtl/strip_buf.sv",
    "rtl/color_path.sv",
    "rtl/sad_engine.sv",
    "rtl/best_update.sv",
    "rtl/motion_search.sv",
    "rtl/ref_rows.sv",
    "rtl/ir_diff.sv",
    "rtl/axi_mgr.sv",
    "rtl/ft_pipe.sv",
    "rtl/oropesa_isp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.708, "target_ns": 9.708},
    {"port": "cfg_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "ft_clk", "period_ns": 7.518, "target_ns": 7.518}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "ft_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "oropesa_tb",
    "files": ["tb/oropesa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/oropesa_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
