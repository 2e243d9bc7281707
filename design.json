{
  "top": "periconia_sfr",
  "files": [
    "rtl/sfr_pkg.sv",
    "rtl/periconia_sfr.sv",
    "rtl/sfr_bank_scheduler.sv",
    "rtl/sfr_buffer_bank.sv",
    "rtl/sfr_chunk_pool.sv",
    "rtl/sfr_clock_gate.sv",
    "rtl/sfr_clock_reset.sv",
    "rtl/sfr_control_regs.sv",
    "rtl/sfr_crc32.sv",
    "rtl/sfr_drain_engine.sv",
    "rtl/sfr_reassembly.sv",
    "rtl/sfr_record_queue.sv",
    "rtl/sfr_regfile_128x64.sv",
    "rtl/sfr_retry_tracker.sv",
    "rtl/sfr_return_select.sv",
    "rtl/sfr_sram_256x64.sv",
    "rtl/sfr_sync.sv",
    "rtl/sfr_tracker_lane.sv",
    "rtl/sfr_tracker_port.sv",
    "rtl/sfr_tracker_status.sv",
    "rtl/sfr_unpacker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "periconia_sfr_tb",
    "files": [
      "tb/sfr_tb_pkg.sv",
      "tb/sfr_tb_ingress.sv",
      "tb/sfr_tb_drain.sv",
      "tb/sfr_tb_axi.sv",
      "tb/periconia_sfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_control",
      "+test=reset_both",
      "+test=overflow",
      "+test=hazards",
      "+test=review",
      "+test=errors",
      "+test=conflicts",
      "+test=aligned_bursts",
      "+test=aligned_random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sfr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
