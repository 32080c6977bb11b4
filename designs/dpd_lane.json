{
  "top": "dpd_lane",
  "files": [
    "rtl/dpd_lane.v",
    "rtl/lane_buffer.v",
    "rtl/lane_coef_bank.v",
    "rtl/lane_cordic_step.v",
    "rtl/lane_csa_tree.v",
    "rtl/lane_envelope.v",
    "rtl/lane_output.v",
    "rtl/lane_power.v",
    "rtl/lane_tap.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "rx_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "redwing_dpd_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/axi_slave.v",
      "rtl/buffer_control.v",
      "rtl/capture_unit.v",
      "rtl/cfg_phase.v",
      "rtl/event_hold.v",
      "rtl/memory_access.v",
      "rtl/ram_256x128.v",
      "rtl/ram_256x64.v",
      "rtl/read_register.v",
      "rtl/redwing_dpd.v",
      "rtl/register_file.v",
      "rtl/sequencer.v",
      "rtl/weighting_unit.v",
      "tb/fakeram_256x64.v",
      "tb/fakeram_256x128.v",
      "tb/redwing_dpd_tb.sv"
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
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/redwing_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpd_lane/config.mk",
    "sdc": [
      "constraints/dpd_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Power Adaptive Decomposed Vector Rotation Based Digital Predistortion for RF Power Amplifiers in Dynamic Power Transmission",
      "A Recursive Digital Predistorter for Linearizing RF Power Amplifiers with Memory Effects"
    ]
  }
}
