{
  "top": "ulbf_top",
  "files": [
    "rtl/common/ulbf_clock_gate.sv",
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
    "rtl/top/ulbf_axil_port.sv",
    "rtl/top/ulbf_beam_drive.sv",
    "rtl/top/ulbf_clock_gen.sv",
    "rtl/top/ulbf_clock_mux.sv",
    "rtl/top/ulbf_collector.sv",
    "rtl/top/ulbf_input_reg.sv",
    "rtl/top/ulbf_regfile.sv",
    "rtl/top/ulbf_reset_seq.sv",
    "rtl/top/ulbf_reset_sync.sv",
    "rtl/top/ulbf_run_ctrl.sv",
    "rtl/top/ulbf_sequencer.sv",
    "rtl/top/ulbf_sram_256x64.sv",
    "rtl/top/ulbf_sysref_align.sv",
    "rtl/top/ulbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.813802,
      "target_ns": 0.813802
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulbf_top_tb",
    "files": [
      "tb/ulbf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=ramp16+ramp256_agc+backtoback+schedule+agc_hold+downlink_valid+guard_noise",
      "+test=host",
      "+test=conflict",
      "+test=reset_design",
      "+test=reset_host",
      "+test=reset_both",
      "+test=divider",
      "+test=sysref",
      "+test=ramp_stop",
      "+test=run_timeout",
      "+test=axil_pipeline"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ulbf_model.py",
  "macros": [
    "fakeram_256x64",
    "ulbf_beam"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulbf_top/top.mk",
    "sdc": [
      "constraints/ulbf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_smp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}