{
  "top": "tbd",
  "files": [
    "rtl/tbd_sram.v",
    "rtl/tbd_clock_gate.v",
    "rtl/tbd_sync.v",
    "rtl/tbd_reset_sync.v",
    "rtl/tbd_reset_stage.v",
    "rtl/tbd_sample_reg.v",
    "rtl/tbd_reg_port.v",
    "rtl/tbd_reg_file.v",
    "rtl/tbd_input_stage.v",
    "rtl/tbd_metric_store.v",
    "rtl/tbd_line_buffer.v",
    "rtl/tbd_acs_lane.v",
    "rtl/tbd_bp_read.v",
    "rtl/tbd_bp_store.v",
    "rtl/tbd_threshold.v",
    "rtl/tbd_traceback.v",
    "rtl/tbd_report_queue.v",
    "rtl/tbd.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_smp", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_smp_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tbd_tb",
    "files": ["tb/tbd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=isolated", "+test=sample", "+test=boundary", "+test=dwells",
                 "+test=gaps", "+test=cluster", "+test=apply", "+test=resets", "+test=framing",
                 "+test=registers", "+test=macro_reads"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tbd_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tbd_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
