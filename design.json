{
  "top": "terek_cpk",
  "files": [
    "rtl/cpk_pkg.sv",
    "rtl/cpk_bank_pkg.sv",
    "rtl/cpk_allocator.sv",
    "rtl/cpk_async_fifo.sv",
    "rtl/cpk_axi_master.sv",
    "rtl/cpk_bank.sv",
    "rtl/cpk_bank_mbist.sv",
    "rtl/cpk_bank_memreq.sv",
    "rtl/cpk_byte_rotator.sv",
    "rtl/cpk_cfg_decode.sv",
    "rtl/cpk_clock_gate.sv",
    "rtl/cpk_distributor.sv",
    "rtl/cpk_freelist.sv",
    "rtl/cpk_inflight.sv",
    "rtl/cpk_livecount.sv",
    "rtl/cpk_map_cache.sv",
    "rtl/cpk_map_init.sv",
    "rtl/cpk_map_tracker.sv",
    "rtl/cpk_map_victims.sv",
    "rtl/cpk_march.sv",
    "rtl/cpk_mbist.sv",
    "rtl/cpk_mem_arbiter.sv",
    "rtl/cpk_mem_queue.sv",
    "rtl/cpk_pending_free.sv",
    "rtl/cpk_read_merge.sv",
    "rtl/cpk_read_splicer.sv",
    "rtl/cpk_reset_sync.sv",
    "rtl/cpk_spine_merge.sv",
    "rtl/cpk_spine_pulse.sv",
    "rtl/cpk_spine_stage.sv",
    "rtl/cpk_splice_align.sv",
    "rtl/cpk_splice_issue.sv",
    "rtl/cpk_sram_256x128.sv",
    "rtl/cpk_sram_256x32.sv",
    "rtl/cpk_staging.sv",
    "rtl/cpk_sync.sv",
    "rtl/cpk_tap.sv",
    "rtl/cpk_writer.sv",
    "rtl/terek_cpk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_mem",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_terek_cpk",
    "files": [
      "model/cpk_ref_model.sv",
      "tb/cpk_tb_dram.sv",
      "tb/cpk_tb_jtag.sv",
      "tb/cpk_tb_read_monitor.sv",
      "tb/cpk_tb_request_driver.sv",
      "tb/cpk_tb_scoreboard.sv",
      "tb/cpk_tb_stream_driver.sv",
      "tb/tb_terek_cpk.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 65,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=workload +seed=2 +read_latency=140",
      "+test=errors +seed=3",
      "+test=evict_rate +seed=4 +read_latency=140"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpk_ref_model.sv",
  "macros": [
    "cpk_bank",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/terek_cpk/setup.tcl",
    "sdc": [
      "constraints/terek_cpk_func.sdc"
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
