{
  "top": "string_match_unit",
  "files": [
    "rtl/smu_pkg.sv",
    "rtl/beat_sequencer.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_banks.sv",
    "rtl/lane_carry.sv",
    "rtl/lane_classify.sv",
    "rtl/lane_priority.sv",
    "rtl/lane_read.sv",
    "rtl/lane_result.sv",
    "rtl/lane_scan.sv",
    "rtl/lane_write.sv",
    "rtl/load_register.sv",
    "rtl/match_lane.sv",
    "rtl/match_tracker.sv",
    "rtl/op_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/result_queue.sv",
    "rtl/ring_port.sv",
    "rtl/sram_bank.sv",
    "rtl/string_match_unit.sv",
    "rtl/sync_cell.sv",
    "rtl/table_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.882,
      "target_ns": 0.882
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "smu_tb",
    "files": [
      "tb/smu_tb_pkg.sv",
      "tb/smu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_counts.hex",
      "tests/cases/workload_loads.hex",
      "tests/cases/workload_matches.hex",
      "tests/cases/workload_ops.hex",
      "tests/cases/workload_results.hex",
      "tests/cases/workload_table.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=offsets",
      "+test=ring",
      "+test=records",
      "+test=collide",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/smu_model.py",
  "macros": [
    "fakeram7_64x256",
    "match_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/string_match_unit/config.mk",
    "sdc": [
      "constraints/string_match_unit_1133.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst"
    ]
  }
}
