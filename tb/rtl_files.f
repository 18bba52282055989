// ----------------------------------------------------------------------
// rtl_files.f
// Simulation file list in compile order
// ----------------------------------------------------------------------

// Packages
rtl/cpk_pkg.sv
rtl/cpk_bank_pkg.sv

// Design
rtl/cpk_allocator.sv
rtl/cpk_async_fifo.sv
rtl/cpk_axi_master.sv
rtl/cpk_bank.sv
rtl/cpk_bank_mbist.sv
rtl/cpk_bank_memreq.sv
rtl/cpk_byte_rotator.sv
rtl/cpk_cfg_decode.sv
rtl/cpk_clock_gate.sv
rtl/cpk_distributor.sv
rtl/cpk_freelist.sv
rtl/cpk_inflight.sv
rtl/cpk_livecount.sv
rtl/cpk_map_cache.sv
rtl/cpk_map_init.sv
rtl/cpk_map_tracker.sv
rtl/cpk_map_victims.sv
rtl/cpk_march.sv
rtl/cpk_mbist.sv
rtl/cpk_mem_arbiter.sv
rtl/cpk_mem_queue.sv
rtl/cpk_pending_free.sv
rtl/cpk_read_merge.sv
rtl/cpk_read_splicer.sv
rtl/cpk_reset_sync.sv
rtl/cpk_spine_merge.sv
rtl/cpk_spine_pulse.sv
rtl/cpk_spine_stage.sv
rtl/cpk_splice_align.sv
rtl/cpk_splice_issue.sv
rtl/cpk_sram_256x128.sv
rtl/cpk_sram_256x32.sv
rtl/cpk_staging.sv
rtl/cpk_sync.sv
rtl/cpk_tap.sv
rtl/cpk_writer.sv
rtl/terek_cpk.sv

// Simulation models of the SRAM macros and the clock gate cell
rtl/models/fakeram_256x128.sv
rtl/models/fakeram7_256x32.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
