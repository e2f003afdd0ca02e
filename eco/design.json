{
  "top": "redstart_dpc",
  "files": [
    "build/eco2/src/rtl/dpc_pkg.sv",
    "build/eco2/src/rtl/dpc_clock_gate.sv",
    "build/eco2/src/rtl/dpc_clock_mux.sv",
    "build/eco2/src/rtl/dpc_reset_sync.sv",
    "build/eco2/src/rtl/dpc_sram_signature.sv",
    "build/eco2/src/rtl/dpc_sram_meta.sv",
    "build/eco2/src/rtl/dpc_tap.sv",
    "build/eco2/src/rtl/dpc_request_tap.sv",
    "build/eco2/src/rtl/dpc_pick_lowest.sv",
    "build/eco2/src/rtl/dpc_lost_queue.sv",
    "build/eco2/src/rtl/dpc_tracker_entry.sv",
    "build/eco2/src/rtl/dpc_tracker.sv",
    "build/eco2/src/rtl/dpc_crossbar.sv",
    "build/eco2/src/rtl/dpc_bank.sv",
    "build/eco2/src/rtl/dpc_timebase.sv",
    "build/eco2/src/rtl/dpc_event_counter.sv",
    "build/eco2/src/rtl/dpc_fault_log.sv",
    "build/eco2/src/rtl/dpc_regs.sv",
    "build/eco2/src/rtl/redstart_dpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "redstart_dpc_tb",
    "files": [
      "build/eco2/src/tb/redstart_dpc_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb",
      "tests/cases/generated"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fault",
      "+test=inject",
      "+test=merge",
      "+test=poison",
      "+test=partial",
      "+test=loss",
      "+test=retry",
      "+test=regs",
      "+test=reset",
      "+test=random",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/redstart_dpc.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}