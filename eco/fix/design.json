{
  "top": "jialing_aoa",
  "files": [
    "build/jialing_aoa_fix/src/rtl/jialing_pkg.sv",
    "build/jialing_aoa_fix/src/rtl/clock_gate.sv",
    "build/jialing_aoa_fix/src/rtl/adc_stage.sv",
    "build/jialing_aoa_fix/src/rtl/cir_input.sv",
    "build/jialing_aoa_fix/src/rtl/frame_control.sv",
    "build/jialing_aoa_fix/src/rtl/sram_512x32.sv",
    "build/jialing_aoa_fix/src/rtl/antenna_buffer.sv",
    "build/jialing_aoa_fix/src/rtl/event_crossing.sv",
    "build/jialing_aoa_fix/src/rtl/axi_regs.sv",
    "build/jialing_aoa_fix/src/rtl/result_queue.sv",
    "build/jialing_aoa_fix/src/rtl/solver_sequencer.sv",
    "build/jialing_aoa_fix/src/rtl/first_path.sv",
    "build/jialing_aoa_fix/src/rtl/phase_cordic.sv",
    "build/jialing_aoa_fix/src/rtl/covariance.sv",
    "build/jialing_aoa_fix/src/rtl/cordic_vectoring.sv",
    "build/jialing_aoa_fix/src/rtl/cordic_rotate.sv",
    "build/jialing_aoa_fix/src/rtl/cordic_gain.sv",
    "build/jialing_aoa_fix/src/rtl/jacobi_lane.sv",
    "build/jialing_aoa_fix/src/rtl/jacobi_solver.sv",
    "build/jialing_aoa_fix/src/rtl/music_steering.sv",
    "build/jialing_aoa_fix/src/rtl/music_scan.sv",
    "build/jialing_aoa_fix/src/rtl/jialing_aoa.sv"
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
      "build/jialing_aoa_fix/src/tb/jialing_aoa_tb.sv"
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
      "+test=settings",
      "+test=no_path"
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
