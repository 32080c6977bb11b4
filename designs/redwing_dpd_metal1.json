{
  "top": "redwing_dpd",
  "files": [
    "rtl/axi_slave.v",
    "rtl/buffer_control.v",
    "rtl/capture_unit.v",
    "rtl/cfg_phase.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/dpd_lane.v",
    "rtl/event_hold.v",
    "rtl/lane_buffer.v",
    "rtl/lane_coef_bank.v",
    "rtl/lane_cordic_step.v",
    "rtl/lane_csa_tree.v",
    "rtl/lane_envelope.v",
    "rtl/lane_output.v",
    "rtl/lane_power.v",
    "rtl/lane_tap.v",
    "rtl/memory_access.v",
    "rtl/ram_256x128.v",
    "rtl/ram_256x64.v",
    "rtl/read_register.v",
    "rtl/redwing_dpd.v",
    "rtl/register_file.v",
    "rtl/reset_sync.v",
    "build/redwing_dpd_metal1/rtl/sequencer.v",
    "rtl/sync_2ff.v",
    "rtl/weighting_unit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.80845,
      "target_ns": 1.80845
    },
    {
      "port": "rx0_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "rx1_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "rx2_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "rx3_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "rx4_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "rx5_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "rx6_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "rx7_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "redwing_dpd_tb",
    "files": [
      "build/redwing_dpd_metal1/tb/redwing_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=power",
      "+test=commands",
      "+test=memory",
      "+test=restart",
      "+test=weighting",
      "+test=rounding",
      "+test=errors",
      "+test=command_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/redwing_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "dpd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/redwing_dpd_metal1/config.mk",
    "sdc": [
      "constraints/redwing_dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Power Adaptive Decomposed Vector Rotation Based Digital Predistortion for RF Power Amplifiers in Dynamic Power Transmission",
      "A Recursive Digital Predistorter for Linearizing RF Power Amplifiers with Memory Effects"
    ]
  }
}
