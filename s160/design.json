{
  "top": "chabazite",
  "files": [
    "build/s160/src/rtl/cfr_sync.sv",
    "build/s160/src/rtl/cfr_reset_sync.sv",
    "build/s160/src/rtl/cfr_clock_mux.sv",
    "build/s160/src/rtl/cfr_clock_gate.sv",
    "build/s160/src/rtl/cfr_sram_2p.sv",
    "build/s160/src/rtl/cfr_carrier_buffer.sv",
    "build/s160/src/rtl/cfr_carrier_sum.sv",
    "build/s160/src/rtl/cfr_delay_line.sv",
    "build/s160/src/rtl/cfr_peak_detect.sv",
    "build/s160/src/rtl/cfr_allocator.sv",
    "build/s160/src/rtl/cfr_peak_scale.sv",
    "build/s160/src/rtl/cfr_pulse_gen.sv",
    "build/s160/src/rtl/cfr_output.sv",
    "build/s160/src/rtl/cfr_threshold_ctrl.sv",
    "build/s160/src/rtl/cfr_ring_node.sv",
    "build/s160/src/rtl/chabazite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_mod",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mod_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chabazite_tb",
    "files": [
      "model/cfr_model.sv",
      "build/s160/src/tb/chabazite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=peaks +seed=1",
      "+test=resets +seed=1",
      "+test=reset_sweep_config +seed=1",
      "+test=reset_sweep_crossing +seed=1",
      "+test=isolated_peak +seed=1",
      "+test=swap +seed=1",
      "+test=single_domain +seed=1",
      "+test=carrier_join +seed=1",
      "+test=threshold_step +seed=1",
      "+test=threshold_idle +seed=1",
      "+test=underrun +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/chabazite_s160_func.sdc",
      "constraints/chabazite_shift.sdc",
      "constraints/chabazite_capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 91
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
