{
  "top": "gsp",
  "files": [
    "rtl/gsp_clock_gate.sv",
    "rtl/gsp_sync.sv",
    "rtl/gsp_reset_sync.sv",
    "rtl/gsp_sram_wave.sv",
    "rtl/gsp_sram_model.sv",
    "rtl/gsp_start.sv",
    "rtl/gsp_waveform.sv",
    "rtl/gsp_model.sv",
    "rtl/gsp_charge.sv",
    "rtl/gsp_lane.sv",
    "rtl/gsp_stream_in.sv",
    "rtl/gsp_frame.sv",
    "rtl/gsp_stream_out.sv",
    "rtl/gsp_host_port.sv",
    "rtl/gsp_regs.sv",
    "rtl/gsp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gsp_tb",
    "files": ["model/gsp_ref_pkg.sv", "tb/gsp_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=partial", "+test=idle", "+test=backpressure", "+test=tables", "+test=settings", "+test=core_reset", "+test=reg_reset", "+test=both_resets +seed=1", "+test=both_resets +seed=3", "+test=both_resets +seed=5", "+test=offset"]
  },
  "spec": "doc/plan.rst",
  "model": "model/gsp_ref_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/gsp_func.sdc"]},
  "goal": {"figure": "bench_mpix_per_s", "claimed": 460.03},
  "lineage": {"kind": "own", "documents": []}
}
