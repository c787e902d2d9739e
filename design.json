{
  "top": "oaken_ha",
  "files": [
    "rtl/oaken_pkg.sv",
    "rtl/oaken_sync.sv",
    "rtl/oaken_reset_sync.sv",
    "rtl/oaken_clock_gate.sv",
    "rtl/oaken_sram_128x64.sv",
    "rtl/oaken_rf_64x64.sv",
    "rtl/oaken_passthrough.sv",
    "rtl/oaken_ahb_slave.sv",
    "rtl/oaken_register_file.sv",
    "rtl/oaken_control.sv",
    "rtl/oaken_ingress.sv",
    "rtl/oaken_allocator.sv",
    "rtl/oaken_buffers.sv",
    "rtl/oaken_next_table.sv",
    "rtl/oaken_list_table.sv",
    "rtl/oaken_entry_table.sv",
    "rtl/oaken_fence_epochs.sv",
    "rtl/oaken_scheduler.sv",
    "rtl/oaken_egress.sv",
    "rtl/oaken_completion.sv",
    "rtl/oaken_ha.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fab",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "oaken_ha_tb",
    "files": [
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "model/oaken_ref.sv",
      "tb/oaken_ha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=single_id",
      "+test=ordering +seed=2",
      "+test=fences +seed=3",
      "+test=capacity +seed=4",
      "+test=registers",
      "+test=core_reset +seed=5",
      "+test=fab_reset +seed=6",
      "+test=reset_random +seed=7",
      "+test=reset_random +seed=8",
      "+test=random +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/oaken_ref.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_gbps",
    "claimed": 28.8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
