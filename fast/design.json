{
  "top": "primdist",
  "files": [
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/sync_bit.sv",
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/sram_1r1w.sv",
    "build/fast/src/rtl/spine.sv",
    "build/fast/src/rtl/intake.sv",
    "build/fast/src/rtl/work_fifo.sv",
    "build/fast/src/rtl/request_queue.sv",
    "build/fast/src/rtl/hop_station.sv",
    "build/fast/src/rtl/slice.sv",
    "build/fast/src/rtl/order_table.sv",
    "build/fast/src/rtl/ring_master.sv",
    "build/fast/src/rtl/counter_unit.sv",
    "build/fast/src/rtl/revision_bits.sv",
    "build/fast/src/rtl/regs.sv",
    "build/fast/src/rtl/primdist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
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
      "build/fast/src/tb/primdist_model.sv",
      "build/fast/src/tb/primdist_tb.sv"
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
      "+test=tag_wrap",
      "+test=eco_hold_second,eco_stray_second,control_midstream",
      "+test=reset_core,reset_axi,reset_both,workload,stalls,all_ordered,single_owner,registers,mix,tag_wrap +run_retire_off +seeds=1,2 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fast/src/tb/primdist_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_fast.sdc"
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
