{
  "top": "cpk_bank",
  "files": [
    "rtl/cpk_pkg.sv",
    "rtl/cpk_bank_pkg.sv",
    "rtl/cpk_allocator.sv",
    "rtl/cpk_bank_mbist.sv",
    "rtl/cpk_bank_memreq.sv",
    "rtl/cpk_byte_rotator.sv",
    "rtl/cpk_clock_gate.sv",
    "rtl/cpk_freelist.sv",
    "rtl/cpk_inflight.sv",
    "rtl/cpk_livecount.sv",
    "rtl/cpk_march.sv",
    "rtl/cpk_pending_free.sv",
    "rtl/cpk_read_splicer.sv",
    "rtl/cpk_splice_align.sv",
    "rtl/cpk_splice_issue.sv",
    "rtl/cpk_sram_256x128.sv",
    "rtl/cpk_sram_256x32.sv",
    "rtl/cpk_staging.sv",
    "rtl/cpk_writer.sv",
    "rtl/cpk_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_cpk_bank",
    "files": [
      "model/cpk_ref_model.sv",
      "tb/bank/cpk_bank_ref.sv",
      "tb/bank/cpk_bank_dram.sv",
      "tb/bank/cpk_bank_spine.sv",
      "tb/bank/tb_cpk_bank.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=random +seed=2",
      "+test=table +seed=3",
      "+test=release +seed=4",
      "+test=counts +seed=5",
      "+test=spill +seed=6",
      "+test=mbist +seed=7",
      "+test=bist_fault +seed=9 +sram_stuck_row=37",
      "+test=workload +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpk_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpk_bank/setup.tcl",
    "sdc": [
      "constraints/cpk_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
