# ----------------------------------------------------------------------
# bench.mk
# Build and run the top-level testbench
# ----------------------------------------------------------------------

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 2
BENCH_PERIOD  ?= 1.0
BENCH_RTL     ?= $(firstword $(wildcard tb/rtl_files.f) $(BENCH_DIR)/rtl_files.f)
BENCH_BIN     := $(BENCH_DIR)/obj/Vtb_terek_cpk

BENCH_FILES := \
  model/cpk_ref_model.sv \
  tb/cpk_tb_dram.sv \
  tb/cpk_tb_stream_driver.sv \
  tb/cpk_tb_read_monitor.sv \
  tb/cpk_tb_request_driver.sv \
  tb/cpk_tb_jtag.sv \
  tb/cpk_tb_scoreboard.sv \
  tb/tb_terek_cpk.sv

# DRAM read latency in clk_mem cycles of the sign-off workload and
# eviction-rate runs. Empty keeps each run's own latencies.
BENCH_READ_LATENCY ?= 140

bench_read_arg = $(if $(BENCH_READ_LATENCY), +read_latency=$(BENCH_READ_LATENCY))

BENCH_RUNS := \
  "+test=basic +seed=1" \
  "+test=workload +seed=2$(bench_read_arg)" \
  "+test=errors +seed=3" \
  "+test=evict_rate +seed=4$(bench_read_arg)"

# Longer runs for regressions outside sign-off, where the run time limit
# does not apply
BENCH_LONG_RUNS := \
  "+test=basic +seed=11 +long" \
  "+test=workload +seed=12 +long" \
  "+test=hazards +seed=13 +long" \
  "+test=errors +seed=14 +long" \
  "+test=resets +seed=15 +long" \
  "+test=evict_rate +seed=16 +long" \
  "+test=spill +seed=17" \
  "+test=jtag +seed=18" \
  "+test=workload +seed=18"

# Rate and slot-exhaustion runs, each with a wall-clock limit in seconds
BENCH_RATE_TIMEOUT ?= 900

BENCH_RATE_RUNS := \
  "+test=slot_exhaustion +seed=21" \
  "+test=overwrite_rate +seed=22 +read_latency=60" \
  "+test=overwrite_rate +seed=22 +read_latency=140" \
  "+test=overwrite_spread +seed=31 +read_latency=60" \
  "+test=overwrite_spread +seed=31 +read_latency=140" \
  "+test=overwrite_spread +seed=31 +read_latency=300" \
  "+test=overwrite_rate +seed=31 +read_latency=140 +reads" \
  "+test=workload +seed=23 +round_window +read_latency=60" \
  "+test=workload +seed=24 +round_window +read_latency=60" \
  "+test=workload +seed=25 +round_window +read_latency=100" \
  "+test=workload +seed=26 +round_window +read_latency=100" \
  "+test=workload +seed=27 +round_window +read_latency=140" \
  "+test=workload +seed=28 +round_window +read_latency=140" \
  "+test=workload +seed=29 +round_window +read_latency=300 +no_reads" \
  "+test=workload +seed=30 +round_window +page_order=worst +read_latency=100 +no_reads" \
  "+test=dirty_evictions +seed=32 +read_latency=100" \
  "+test=dirty_evictions +seed=33 +read_latency=100" \
  "+test=overwrite_rate +seed=34 +page_order=thrash +read_latency=60"

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

.PHONY: bench-build bench-run bench-all bench-long bench-rates

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_RTL) $(shell grep -v '^//' $(BENCH_RTL) 2>/dev/null) $(wildcard rtl/models/*.sv)
	@mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps \
	  --top-module tb_terek_cpk --Mdir $(BENCH_DIR)/obj -o Vtb_terek_cpk \
	  -f $(BENCH_RTL) tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard rtl/models/*.sv) $(BENCH_FILES)

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

bench-run: bench-build
	$(BENCH_BIN) $(RUN) +period_ns=$(BENCH_PERIOD)

# The simulator prints its own report after the verdict, so the verdict is
# searched in the whole log. The target fails if any run did not pass.
bench-all: bench-build
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  echo "== $$run"; \
	  $(BENCH_BIN) $$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/last.log 2>&1; \
	  grep -E "FIGURE|CHECK FAILED" $(BENCH_DIR)/last.log | head -20; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/last.log | tail -n 1); \
	  echo "$${verdict:-BENCH FAIL: no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

bench-long: bench-build
	@status=0; \
	for run in $(BENCH_LONG_RUNS); do \
	  echo "== $$run"; \
	  $(BENCH_BIN) $$run +watchdog_ns=2000000 +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/last.log 2>&1; \
	  grep -E "FIGURE|CHECK FAILED" $(BENCH_DIR)/last.log | head -20; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/last.log | tail -n 1); \
	  echo "$${verdict:-BENCH FAIL: no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# A run that times out has no verdict and fails
bench-rates: bench-build
	@status=0; \
	for run in $(BENCH_RATE_RUNS); do \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_RATE_TIMEOUT) $(BENCH_BIN) $$run +watchdog_ns=2000000 +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/rate.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/rate.log | tail -n 1); \
	  printf "== %s  %.1f s\n" "$$run" $$(echo "$$end - $$start" | bc); \
	  grep -E "FIGURE|CHECK FAILED" $(BENCH_DIR)/rate.log | head -20; \
	  echo "$${verdict:-BENCH FAIL: no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Bank testbench
# ----------------------------------------------------------------------

BANK_BENCH_DIR := build/bench_bank
BANK_BENCH_BIN := $(BANK_BENCH_DIR)/obj/Vtb_cpk_bank

BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cpk_bank.json"))["files"]))')

BANK_BENCH_FILES := \
  model/cpk_ref_model.sv \
  tb/bank/cpk_bank_ref.sv \
  tb/bank/cpk_bank_dram.sv \
  tb/bank/cpk_bank_spine.sv \
  tb/bank/tb_cpk_bank.sv

BANK_BENCH_RUNS := \
  "+test=basic +seed=1" \
  "+test=random +seed=2" \
  "+test=table +seed=3" \
  "+test=release +seed=4" \
  "+test=counts +seed=5" \
  "+test=spill +seed=6" \
  "+test=mbist +seed=7" \
  "+test=bist_fault +seed=9 +sram_stuck_row=37" \
  "+test=workload +seed=8"

# Runs past the sign-off run time limit, for regressions
BANK_BENCH_LONG_RUNS := \
  "+test=class0 +seed=9" \
  "+test=rate +seed=9" \
  "+test=spread +seed=10" \
  "+test=spread +seed=10 +read_latency=390"

.PHONY: bench-bank bench-bank-build bench-bank-long bench-bank-sim

bench-bank-build: $(BANK_BENCH_BIN)

$(BANK_BENCH_BIN): $(BANK_BENCH_FILES) $(BANK_RTL) $(wildcard rtl/models/*.sv)
	@mkdir -p $(BANK_BENCH_DIR)/obj
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps \
	  --top-module tb_cpk_bank --Mdir $(BANK_BENCH_DIR)/obj -o Vtb_cpk_bank \
	  $(BANK_RTL) tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard rtl/models/*.sv) $(BANK_BENCH_FILES)

# Each run's verdict is its last line, and the time of each run is shown.
# Arguments: the runs, then plusargs added to each.
define bank_bench_loop
	@status=0; \
	for run in $(1); do \
	  start=$$(date +%s.%N); \
	  $(BANK_BENCH_BIN) $$run $(2) +period_ns=$(BENCH_PERIOD) > $(BANK_BENCH_DIR)/last.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BANK_BENCH_DIR)/last.log | tail -n 1); \
	  printf "%-24s %6.2f s  %s\n" "$$run" $$(echo "$$end - $$start" | bc) "$${verdict:-BENCH FAIL: no verdict}"; \
	  grep -E "FIGURE|CHECK FAILED" $(BANK_BENCH_DIR)/last.log | head -10; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

bench-bank: bench-bank-build
	$(call bank_bench_loop,$(BANK_BENCH_RUNS),)

bench-bank-long: bench-bank-build
	$(call bank_bench_loop,$(BANK_BENCH_LONG_RUNS),+watchdog_ns=20000000)

# The same runs in the four-state simulator
bench-bank-sim:
	@mkdir -p $(BANK_BENCH_DIR)
	@status=0; \
	for run in $(BANK_BENCH_RUNS); do \
	  $(call bench_simulate,$(BANK_RTL) tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard rtl/models/*.sv) \
	    $(BANK_BENCH_FILES),tb_cpk_bank,$$run +period_ns=$(BENCH_PERIOD),$(BANK_BENCH_DIR)/sim.log); \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BANK_BENCH_DIR)/sim.log | tail -n 1); \
	  echo "$$run: $${verdict:-BENCH FAIL: no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
