{
  "top": "igloolik_cmp",
  "files": [
    "build/eco/rtl/cmp_pkg.sv",
    "build/eco/rtl/cmp_clock_gate.sv",
    "build/eco/rtl/cmp_sync.sv",
    "build/eco/rtl/cmp_reset_sync.sv",
    "build/eco/rtl/cmp_staged_register.sv",
    "build/eco/rtl/cmp_registers.sv",
    "build/eco/rtl/cmp_display_timing.sv",
    "build/eco/rtl/cmp_window_compare.sv",
    "build/eco/rtl/cmp_fifo_ram.sv",
    "build/eco/rtl/cmp_fetch.sv",
    "build/eco/rtl/wide/cmp_linebuf_ram.sv",
    "build/eco/rtl/wide/cmp_linebuf.sv",
    "build/eco/rtl/cmp_vertical_scaler.sv",
    "build/eco/rtl/cmp_horizontal_scaler.sv",
    "build/eco/rtl/cmp_video_plane.sv",
    "build/eco/rtl/cmp_graphics_plane.sv",
    "build/eco/rtl/cmp_zorder_crossbar.sv",
    "build/eco/rtl/cmp_blend_tree.sv",
    "build/eco/rtl/cmp_output.sv",
    "build/eco/rtl/cmp_pass_through.sv",
    "build/eco/rtl/igloolik_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_apb",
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
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "igloolik_cmp_tb",
    "files": [
      "tb/cmp_tb_pkg.sv",
      "tb/cmp_tb_fabric.sv",
      "tb/cmp_tb_display.sv",
      "tb/cmp_tb_capture.sv",
      "tb/cmp_tb_passthrough.sv",
      "tb/igloolik_cmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1 +case=workload_eco",
      "+test=scale +seed=2 +case=eco",
      "+test=blend +seed=3",
      "+test=capture_perm +seed=4",
      "+test=backpressure +seed=5",
      "+test=underflow +seed=6",
      "+test=capture_overflow +seed=7",
      "+test=core_reset +seed=8 +case=workload_eco",
      "+test=apb_reset +seed=9",
      "+test=fabric_reset +seed=10 +case=eco",
      "+test=all_resets +seed=11 +case=workload_eco +verilator+rand+reset+2 +verilator+seed+11",
      "+test=registers +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
