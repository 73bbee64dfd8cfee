{
  "top": "jialing_aoa",
  "files": [
    "rtl/jialing_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/adc_stage.sv",
    "rtl/cir_input.sv",
    "rtl/frame_control.sv",
    "rtl/sram_512x32.sv",
    "rtl/antenna_buffer.sv",
    "rtl/event_crossing.sv",
    "rtl/axi_regs.sv",
    "rtl/result_queue.sv",
    "rtl/solver_sequencer.sv",
    "rtl/first_path.sv",
    "rtl/phase_cordic.sv",
    "rtl/covariance.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_gain.sv",
    "rtl/jacobi_lane.sv",
    "rtl/jacobi_solver.sv",
    "rtl/music_steering.sv",
    "rtl/music_scan.sv",
    "rtl/jialing_aoa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0192,
      "target_ns": 12.0192
    },
    {
      "port": "clk_axi",
      "period_ns": 24.0384,
      "target_ns": 24.0384
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jialing_aoa_tb",
    "files": [
      "tb/jialing_aoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=queue_full",
      "+test=cir_errors",
      "+test=clipping",
      "+test=detector_edges",
      "+test=music_edges",
      "+test=axi",
      "+test=settings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jialing_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
