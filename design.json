{
  "top": "primdist",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w.sv",
    "rtl/spine.sv",
    "rtl/intake.sv",
    "rtl/work_fifo.sv",
    "rtl/request_queue.sv",
    "rtl/hop_station.sv",
    "rtl/slice.sv",
    "rtl/order_table.sv",
    "rtl/ring_master.sv",
    "rtl/counter_unit.sv",
    "rtl/regs.sv",
    "rtl/primdist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "axi_clk",
      "period_ns": 2.13333,
      "target_ns": 2.13333
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "primdist_tb",
    "files": [
      "tb/primdist_model.sv",
      "tb/primdist_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=all_ordered",
      "+test=single_owner",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_axi +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=registers",
      "+test=mix +seeds=1,2",
      "+test=tag_wrap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/primdist_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
