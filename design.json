{
  "top": "issue_scheduler",
  "files": [
    "rtl/iq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/payload_ram.sv",
    "rtl/dispatch_buffer.sv",
    "rtl/fusion.sv",
    "rtl/steering.sv",
    "rtl/dispatch_compare.sv",
    "rtl/flags_table.sv",
    "rtl/wakeup.sv",
    "rtl/issue_bank.sv",
    "rtl/throttle.sv",
    "rtl/fill_stage.sv",
    "rtl/ring_node.sv",
    "rtl/sensor_control.sv",
    "rtl/droop_sensor.sv",
    "rtl/issue_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_issue_scheduler",
    "files": ["tb/droop_sensor_pkg.sv", "tb/bench_pkg.sv", "tb/tb_issue_scheduler.sv"],
    "inc": [],
    "data": ["tests/cases/workload.txt", "tests/cases/directed.txt", "tests/cases/random.txt", "tests/cases/random2.txt"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random2 +seed=2",
      "+test=flags_timing",
      "+test=droop",
      "+test=ring +seed=3",
      "+test=core_reset +seed=4",
      "+test=ring_reset +seed=5",
      "+test=predicates +seed=6",
      "+test=ring_slow +seed=7 +period_ns=23"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scheduler_model.py",
  "macros": ["fakeregfile_32x46", "droop_sensor"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
