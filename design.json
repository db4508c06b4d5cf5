{
  "top": "lbuf",
  "files": [
    "rtl/lbuf_sram.sv",
    "rtl/lbuf_clock_gate.sv",
    "rtl/lbuf_sync.sv",
    "rtl/lbuf_reset_sync.sv",
    "rtl/lbuf_fill_fifo.sv",
    "rtl/lbuf_fill_ctrl.sv",
    "rtl/lbuf_bank.sv",
    "rtl/lbuf_load_unit.sv",
    "rtl/lbuf_rotate_merge.sv",
    "rtl/lbuf_window_shifter.sv",
    "rtl/lbuf_out_buffer.sv",
    "rtl/lbuf_regs.sv",
    "rtl/lbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "clk_fill", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fill_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lbuf_tb",
    "files": ["tb/lbuf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=phases",
      "+test=frames",
      "+test=rows",
      "+test=reset_core",
      "+test=reset_fill",
      "+test=reset_reg",
      "+test=regs",
      "+test=cut_count"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lbuf_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
