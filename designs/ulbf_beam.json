{
  "top": "ulbf_beam",
  "files": [
    "rtl/beam/ulbf_agc.sv",
    "rtl/beam/ulbf_agc_detector.sv",
    "rtl/beam/ulbf_agc_gain.sv",
    "rtl/beam/ulbf_agc_loop.sv",
    "rtl/beam/ulbf_beam.sv",
    "rtl/beam/ulbf_beam_clocks.sv",
    "rtl/beam/ulbf_cmul.sv",
    "rtl/beam/ulbf_interp.sv",
    "rtl/beam/ulbf_mac_array.sv",
    "rtl/beam/ulbf_marker_pipe.sv",
    "rtl/beam/ulbf_out_reg.sv",
    "rtl/beam/ulbf_phase_track.sv",
    "rtl/beam/ulbf_sample_reg.sv",
    "rtl/beam/ulbf_stage_buffer.sv",
    "rtl/beam/ulbf_weight_bus.sv",
    "rtl/common/ulbf_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.813802,
      "target_ns": 0.813802
    },
    {
      "port": "clk_half",
      "period_ns": 1.627604,
      "target_ns": 1.627604
    },
    {
      "port": "clk_smp",
      "period_ns": 3.255208,
      "target_ns": 3.255208
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_fast_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ulbf_beam_tb",
    "files": [
      "tb/ulbf_beam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=beam_workload",
      "+case=beam_ramps",
      "+case=beam_stages",
      "+case=beam_agc",
      "+case=beam_resets",
      "+case=beam_resets +fast_reset_lag=1",
      "+case=beam_resets +fast_reset_lag=3",
      "+case=beam_single_reset",
      "+case=beam_load_overlap",
      "+case=beam_fast_release",
      "+case=beam_gated_release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ulbf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulbf_beam/settings.tcl",
    "sdc": [
      "constraints/ulbf_beam.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_partition_latency_smp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}