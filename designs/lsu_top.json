{
  "top": "lsu_top",
  "files": [
    "rtl/lsu_csr.v",
    "rtl/lsu_dispatch.v",
    "rtl/lsu_history.v",
    "rtl/lsu_return.v",
    "rtl/lsu_squash.v",
    "rtl/lsu_squash_highest.v",
    "rtl/lsu_sram_256x128.v",
    "rtl/lsu_sram_256x32.v",
    "rtl/lsu_sram_64x25.v",
    "rtl/lsu_steer.v",
    "rtl/lsu_tlb_port.v",
    "rtl/lsu_top.v",
    "rtl/lsu_bank.v",
    "rtl/bank_drain.v",
    "rtl/bank_first_one.v",
    "rtl/bank_forward.v",
    "rtl/bank_input.v",
    "rtl/bank_l1_port.v",
    "rtl/bank_load_queue.v",
    "rtl/bank_merge.v",
    "rtl/bank_order.v",
    "rtl/bank_pick_min.v",
    "rtl/bank_pipeline.v",
    "rtl/bank_return.v",
    "rtl/bank_sdb.v",
    "rtl/bank_select.v",
    "rtl/bank_squash.v",
    "rtl/bank_store_queue.v",
    "rtl/lsu_sram_128x64.v",
    "rtl/lsu_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lsu_tb",
    "files": [
      "tb/lsu_ref_pkg.sv",
      "tb/lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strided",
      "+test=forward",
      "+test=order",
      "+test=queue_full",
      "+test=squash",
      "+test=nested",
      "+test=history",
      "+test=werr",
      "+test=resets",
      "+test=axi",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/lsu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x25",
    "fakeregfile_128x64",
    "lsu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsu_top/setup.tcl",
    "sdc": [
      "sdc/lsu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
