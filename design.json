{
  "top": "spc",
  "files": [
    "rtl/spc_pkg.sv",
    "rtl/spc.sv",
    "rtl/spc_cfg.sv",
    "rtl/spc_clock_gate.sv",
    "rtl/spc_dfe.sv",
    "rtl/spc_fft.sv",
    "rtl/spc_fft_delay_flops.sv",
    "rtl/spc_fft_delay_rf.sv",
    "rtl/spc_fft_stage.sv",
    "rtl/spc_fft_twiddle.sv",
    "rtl/spc_fft_twiddle8.sv",
    "rtl/spc_fft_twiddle_rom.sv",
    "rtl/spc_framer.sv",
    "rtl/spc_framer_condition.sv",
    "rtl/spc_lms.sv",
    "rtl/spc_lms_multiplier.sv",
    "rtl/spc_lms_rotation_rom.sv",
    "rtl/spc_lms_update.sv",
    "rtl/spc_ram128x64.sv",
    "rtl/spc_ram256x128.sv",
    "rtl/spc_ram256x34.sv",
    "rtl/spc_ram256x64.sv",
    "rtl/spc_reasm.sv",
    "rtl/spc_reset_sync.sv",
    "rtl/spc_rf128x64.sv",
    "rtl/spc_rf64x64.sv",
    "rtl/spc_ring.sv",
    "rtl/spc_sched.sv",
    "rtl/spc_sync.sv",
    "rtl/spc_tracker.sv",
    "rtl/spc_tracker_candidates.sv",
    "rtl/spc_tracker_interp.sv",
    "rtl/spc_tracker_lock.sv",
    "rtl/spc_tracker_magnitude.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "clk_ring",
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "rtl/models/fakeram7_128x64.v",
      "rtl/models/fakeram7_256x34.v",
      "rtl/models/fakeram_256x128.v",
      "rtl/models/fakeram_256x64.v",
      "rtl/models/fakeregfile_128x64.v",
      "rtl/models/fakeregfile_64x64.v",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=overflow",
      "+test=acquire",
      "+test=settings",
      "+test=drift",
      "+test=leakage",
      "+test=slots",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_sweep",
      "+test=cadence"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spc/config.mk",
    "sdc": [
      "constraints/spc_func.sdc",
      "constraints/spc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
