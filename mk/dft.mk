# ----------------------------------------------------------------------
# dft.mk
# Scan chain, unknown-value, TAP and memory BIST checks
# ----------------------------------------------------------------------

include tools/dft.mk

DFT_DIR  := build/dft
DFT_SEED ?= 1

DFT_BANK_FLOW   ?= build/flow/cpk_bank
DFT_TOP_FLOW    ?= build/flow/terek_cpk
DFT_BANK_CHAINS ?= $(DFT_BANK_FLOW)/scan_chains.txt
DFT_TOP_CHAINS  ?= $(DFT_TOP_FLOW)/scan_chains.txt

# Netlist of each level: routed by default, or a layout stage such as
# DFT_BANK_STAGE=3_2_place. A layout stage writes the netlist beside its
# database or DEF, so that target brings both up to date. Stage rtl takes
# the RTL instead, for the memory BIST and unknown-value checks only
# (DFT_TOP_STAGE=rtl puts the top's RTL around the bank netlists).
DFT_BANK_STAGE ?= final
DFT_TOP_STAGE  ?= final

DFT_RTL_FILES ?= tb/rtl_files.f

ifeq ($(DFT_BANK_STAGE),final)
DFT_BANK_NETLIST ?= $(DFT_BANK_FLOW)/final/cpk_bank.v
DFT_BANK_DEPS    ?= $(DFT_BANK_FLOW)/final/cpk_bank.def
else ifeq ($(DFT_BANK_STAGE),rtl)
DFT_BANK_NETLIST ?= $(shell grep -E '^ *rtl/[A-Za-z0-9_]+\.sv *$$' $(DFT_RTL_FILES) | grep -v '/terek_cpk\.sv')
DFT_BANK_DEPS    ?=
else
DFT_BANK_NETLIST ?= $(DFT_BANK_FLOW)/$(DFT_BANK_STAGE).v
DFT_BANK_DEPS    ?= $(DFT_BANK_FLOW)/$(DFT_BANK_STAGE).odb
endif

ifeq ($(DFT_TOP_STAGE),final)
DFT_TOP_NETLIST ?= $(DFT_TOP_FLOW)/final/terek_cpk.v
DFT_TOP_DEPS    ?= $(DFT_TOP_FLOW)/final/terek_cpk.def
else ifeq ($(DFT_TOP_STAGE),rtl)
DFT_TOP_NETLIST ?= $(shell grep -E '^ *rtl/[A-Za-z0-9_]+\.sv *$$' $(DFT_RTL_FILES) | grep -v '/cpk_bank\.sv')
DFT_TOP_DEPS    ?=
else
DFT_TOP_NETLIST ?= $(DFT_TOP_FLOW)/$(DFT_TOP_STAGE).v
DFT_TOP_DEPS    ?= $(DFT_TOP_FLOW)/$(DFT_TOP_STAGE).odb
endif

.PHONY: dft dft-bad dft-table dft-chains dft-chains-bad \
        dft-scan dft-scan-bank dft-scan-top dft-scan-bad \
        dft-xcheck dft-xcheck-bank dft-xcheck-top dft-xcheck-bad \
        dft-mbist dft-mbist-bank dft-mbist-top dft-mbist-bad dft-mbist-bad-bank dft-mbist-bad-top dft-tap-bad

dft: dft-chains dft-scan dft-xcheck dft-mbist

dft-bad: dft-chains-bad dft-scan-bad dft-xcheck-bad dft-mbist-bad dft-tap-bad

# ----------------------------------------------------------------------
# Chain structure
# ----------------------------------------------------------------------

# The specification's chain table, rewritten from the chain reports
dft-table: $(DFT_BANK_CHAINS) $(DFT_TOP_CHAINS)
	python3 scripts/scan_chain_table.py $(DFT_BANK_CHAINS) $(DFT_TOP_CHAINS) doc/specification.rst

# dft_trace(netlist, report, log): every chain traced from its scan_in to
# its scan_out, on one clock and in the report's order
dft_trace = python3 scripts/scan_trace.py $(1) $(2) > $(3) 2>&1; status=$$?; cat $(3); \
  [ $$status -eq 0 ] && grep -q '^CHAINS PASS' $(3)

# Netlist stages only
dft-chains: $(DFT_BANK_DEPS) $(DFT_TOP_DEPS)
	@mkdir -p $(DFT_DIR)
	@$(call dft_trace,$(DFT_BANK_NETLIST),$(DFT_BANK_CHAINS),$(DFT_DIR)/chains_bank.log)
	@$(call dft_trace,$(DFT_TOP_NETLIST),$(DFT_TOP_CHAINS),$(DFT_DIR)/chains_top.log)

# A bank with two links of chain 0 swapped, and a top with a flop of the
# clk_mem chain moved onto clk_core, must each fail
dft-chains-bad: $(DFT_BANK_DEPS) $(DFT_TOP_DEPS)
	@mkdir -p $(DFT_DIR)/bad
	tclsh tests/cases/scan_swap_links.tcl $(DFT_BANK_NETLIST) $(DFT_BANK_CHAINS) $(DFT_DIR)/bad/chains_bank.v
	@if $(call dft_trace,$(DFT_DIR)/bad/chains_bank.v,$(DFT_BANK_CHAINS),$(DFT_DIR)/bad/chains_bank.log); then \
	  echo "chain trace passed a broken chain"; exit 1; fi
	@grep -q '^FAIL chain 0: [0-9]* flops traced, report lists' $(DFT_DIR)/bad/chains_bank.log || \
	  { echo "chain 0 not reported"; exit 1; }
	tclsh tests/cases/scan_move_clock.tcl $(DFT_TOP_NETLIST) $(DFT_TOP_CHAINS) $(DFT_DIR)/bad/chains_top.v
	@if $(call dft_trace,$(DFT_DIR)/bad/chains_top.v,$(DFT_TOP_CHAINS),$(DFT_DIR)/bad/chains_top.log); then \
	  echo "chain trace passed a chain on two clocks"; exit 1; fi
	@grep -q '^FAIL chain 9: clocks clk_core, clk_mem$$' $(DFT_DIR)/bad/chains_top.log || \
	  { echo "chain 9 not reported on two clocks"; exit 1; }
	@rm -f $(DFT_DIR)/bad/chains_top.v
	@echo "chain trace failed on the swapped links and on the moved clock, as it must"

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

DFT_CELL_SOURCE ?= $(or $(PLATFORM_DIR),$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7)/verilog/stdcell

# The kit has models of its RVT cells only. LVT and SLVT cells have the
# same functions, so run-time copies are made under their names. The
# group "empty" holds the physical-only cells (taps, fillers, decaps).
# Flops come from tb/dft/scan_cells.sv instead of the kit's sequential file.
DFT_CELL_GROUPS := AO INVBUF OA SIMPLE empty
DFT_CELLS := $(foreach group,$(DFT_CELL_GROUPS),$(foreach vt,R L SL,$(DFT_DIR)/cells/$(group)_$(vt).v))

$(DFT_DIR)/cells/%.v:
	@mkdir -p $(@D)
	@stem=$*; group=$${stem%_*}; vt=$${stem##*_}; \
	if [ $$group = empty ]; then source=$(DFT_CELL_SOURCE)/empty.v; \
	else source=$$(ls $(DFT_CELL_SOURCE)/asap7sc7p5t_$${group}_RVT_TT_*.v) || exit 1; fi; \
	[ -f $$source ] || { echo "no cell models at $$source"; exit 1; }; \
	sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $@

DFT_NETLIST_SOURCES := $(DFT_CELLS) \
  tb/cells/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram7_256x32.sv \
  tb/dft/scan_cells.sv tb/dft/scan_shift_driver.sv

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# dft_chain_lengths(report, index offset): plusargs with each chain's length
dft_chain_lengths = $$(awk -v offset=$(2) '/^chain/ { printf "+length_%d=%d ", $$2 + offset, $$6 }' $(1))

# dft_flop_count(netlist, report): every scan flop lies on a chain
dft_flop_count = flops=$$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_' $(1)); \
  chained=$$(awk '/^chain/ { sum += $$6 } END { print sum + 0 }' $(2)); \
  echo "scan flops $$flops, on chains $$chained"; \
  [ "$$flops" -gt 0 ] && [ "$$flops" -eq "$$chained" ] || { echo "SCAN FAIL: flops off the chains"; exit 1; }

# dft_run(file list, top, log, options, verdict): a run passes only with
# exit status 0 and its verdict line in the log
dft_run = start=$$(date +%s); \
  $(call dft_simulate,$(1),$(2),$(3),$(4)); status=$$?; \
  grep -E '^(chain|shift|scan flops|cycles|transfers|reset|ready|ERROR|idcode|bypass|status|run|macro|stuck|bist)|unknown|PASS|FAIL' $(3); \
  echo "run time $$(( $$(date +%s) - start )) s, log $(3)"; \
  [ $$status -eq 0 ] && grep -q '^$(5)' $(3)

dft-scan: dft-scan-bank dft-scan-top

dft-scan-bank: $(DFT_CELLS) $(DFT_BANK_DEPS)
	@mkdir -p $(DFT_DIR)
	@printf '%s\n' $(DFT_NETLIST_SOURCES) tb/dft/scan_shift_bank_tb.sv $(DFT_BANK_NETLIST) > $(DFT_DIR)/scan_bank.f
	@$(call dft_flop_count,$(DFT_BANK_NETLIST),$(DFT_BANK_CHAINS))
	@$(call dft_run,$(DFT_DIR)/scan_bank.f,scan_shift_bank_tb,$(DFT_DIR)/scan_bank.log,\
	  $(DFT_NETLIST_OPTIONS) +seed=$(DFT_SEED) $(call dft_chain_lengths,$(DFT_BANK_CHAINS),0),SCAN PASS)

# Bank chain k of bank b is top chain 2b + k
dft-scan-top: $(DFT_CELLS) $(DFT_BANK_DEPS) $(DFT_TOP_DEPS)
	@mkdir -p $(DFT_DIR)
	@printf '%s\n' $(DFT_NETLIST_SOURCES) tb/dft/scan_shift_top_tb.sv $(DFT_BANK_NETLIST) $(DFT_TOP_NETLIST) \
	  > $(DFT_DIR)/scan_top.f
	@$(call dft_flop_count,$(DFT_TOP_NETLIST),$(DFT_TOP_CHAINS))
	@$(call dft_run,$(DFT_DIR)/scan_top.f,scan_shift_top_tb,$(DFT_DIR)/scan_top.log,\
	  $(DFT_NETLIST_OPTIONS) +seed=$(DFT_SEED) $(foreach first,0 2 4 6,$(call dft_chain_lengths,$(DFT_BANK_CHAINS),$(first))) \
	  $(call dft_chain_lengths,$(DFT_TOP_CHAINS),0),SCAN PASS)

# A bank netlist with two links of chain 0 swapped must fail
dft-scan-bad: $(DFT_CELLS) $(DFT_BANK_DEPS)
	@mkdir -p $(DFT_DIR)/bad
	tclsh tests/cases/scan_swap_links.tcl $(DFT_BANK_NETLIST) $(DFT_BANK_CHAINS) $(DFT_DIR)/bad/cpk_bank.v
	@printf '%s\n' $(DFT_NETLIST_SOURCES) tb/dft/scan_shift_bank_tb.sv $(DFT_DIR)/bad/cpk_bank.v > $(DFT_DIR)/bad/scan_bank.f
	@if $(call dft_run,$(DFT_DIR)/bad/scan_bank.f,scan_shift_bank_tb,$(DFT_DIR)/bad/scan_bank.log,\
	  $(DFT_NETLIST_OPTIONS) +seed=$(DFT_SEED) $(call dft_chain_lengths,$(DFT_BANK_CHAINS),0),SCAN PASS); then \
	  echo "scan check passed a broken chain"; exit 1; fi
	@grep -q '^chain 0 .* mismatches *[1-9]' $(DFT_DIR)/bad/scan_bank.log || { echo "chain 0 not reported"; exit 1; }
	@echo "scan check failed on the swapped links, as it must"

# ----------------------------------------------------------------------
# Unknown values after reset
# ----------------------------------------------------------------------

DFT_XCHECK_ARGS ?=

# dft_xcheck_files(bench, design files): the package that the benches import,
# cell and macro models, the design and the bench, each file once
dft_xcheck_files = printf '%s\n' $(call dft_unique,$(DFT_CELLS) tb/cells/ICGx1_ASAP7_75t_R.sv $(DFT_MBIST_MODELS) \
  tb/dft/scan_cells.sv rtl/cpk_pkg.sv $(2) tb/dft/xcheck_monitor.sv $(1))

dft_unique = $(if $(1),$(firstword $(1)) $(call dft_unique,$(filter-out $(firstword $(1)),$(1))))

dft-xcheck: dft-xcheck-bank dft-xcheck-top

dft-xcheck-bank: $(DFT_CELLS) $(DFT_BANK_DEPS)
	@mkdir -p $(DFT_DIR)
	@$(call dft_xcheck_files,tb/dft/xcheck_bank_tb.sv,$(DFT_BANK_NETLIST)) > $(DFT_DIR)/xcheck_bank.f
	@$(call dft_run,$(DFT_DIR)/xcheck_bank.f,xcheck_bank_tb,$(DFT_DIR)/xcheck_bank.log,\
	  $(DFT_NETLIST_OPTIONS) $(DFT_XCHECK_ARGS),XCHECK PASS)

dft-xcheck-top: $(DFT_CELLS) $(DFT_BANK_DEPS) $(DFT_TOP_DEPS)
	@mkdir -p $(DFT_DIR)
	@$(call dft_xcheck_files,tb/dft/xcheck_top_tb.sv,$(DFT_BANK_NETLIST) $(DFT_TOP_NETLIST)) > $(DFT_DIR)/xcheck_top.f
	@$(call dft_run,$(DFT_DIR)/xcheck_top.f,xcheck_top_tb,$(DFT_DIR)/xcheck_top.log,\
	  $(DFT_NETLIST_OPTIONS) $(DFT_XCHECK_ARGS),XCHECK PASS)

# The top with the read merge's slot valids left unreset must fail on
# m_axis_rd_tvalid
dft-xcheck-bad:
	tclsh tests/cases/xcheck_drop_reset.tcl $(DFT_RTL_FILES) $(DFT_DIR)/bad_rtl
	@printf '%s\n' tb/dft/xcheck_monitor.sv tb/dft/xcheck_top_tb.sv >> $(DFT_DIR)/bad_rtl/rtl_files.f
	@if $(call dft_run,$(DFT_DIR)/bad_rtl/rtl_files.f,xcheck_top_tb,$(DFT_DIR)/bad_rtl/xcheck_top.log,\
	  $(DFT_XCHECK_ARGS),XCHECK PASS); then \
	  echo "unknown-value check passed an unreset valid"; exit 1; fi
	@grep -q '^m_axis_rd_tvalid unknown' $(DFT_DIR)/bad_rtl/xcheck_top.log || { echo "m_axis_rd_tvalid not reported"; exit 1; }
	@echo "unknown-value check failed on the unreset valid, as it must"

# ----------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------

DFT_MBIST_MODELS  := rtl/models/fakeram_256x128.sv rtl/models/fakeram7_256x32.sv
DFT_MBIST_SOURCES := $(DFT_CELLS) tb/cells/ICGx1_ASAP7_75t_R.sv tb/dft/scan_cells.sv \
  tb/dft/mbist_census.sv tb/dft/mbist_jtag.sv

# dft_mbist_files(models, bench, design files): file list of one run
dft_mbist_files = printf '%s\n' $(call dft_unique,$(DFT_MBIST_SOURCES) $(1) $(2) $(3))

dft-mbist: dft-mbist-bank dft-mbist-top

dft-mbist-bank: $(DFT_CELLS) $(DFT_BANK_DEPS)
	@mkdir -p $(DFT_DIR)
	@$(call dft_mbist_files,$(DFT_MBIST_MODELS),tb/dft/mbist_bank_tb.sv,$(DFT_BANK_NETLIST)) > $(DFT_DIR)/mbist_bank.f
	@$(call dft_run,$(DFT_DIR)/mbist_bank.f,mbist_bank_tb,$(DFT_DIR)/mbist_bank.log,$(DFT_NETLIST_OPTIONS),MBIST PASS)

dft-mbist-top: $(DFT_CELLS) $(DFT_BANK_DEPS) $(DFT_TOP_DEPS)
	@mkdir -p $(DFT_DIR)
	@$(call dft_mbist_files,$(DFT_MBIST_MODELS),tb/dft/mbist_top_tb.sv,$(DFT_BANK_NETLIST) $(DFT_TOP_NETLIST)) \
	  > $(DFT_DIR)/mbist_top.f
	@$(call dft_run,$(DFT_DIR)/mbist_top.f,mbist_top_tb,$(DFT_DIR)/mbist_top.log,$(DFT_NETLIST_OPTIONS),MBIST PASS)

# The same runs with one read bit of one macro stuck at 0 must fail, and
# at the top the status must name exactly that macro's controller
DFT_MBIST_BAD_MODELS := $(DFT_DIR)/bad_models/fakeram_256x128.sv $(DFT_DIR)/bad_models/fakeram7_256x32.sv

$(DFT_DIR)/bad_models/%.sv: rtl/models/%.sv tests/cases/mbist_stuck_bit.tcl
	tclsh tests/cases/mbist_stuck_bit.tcl $< $@

DFT_MBIST_BAD_BANK_MACRO ?= u_allocator.g_class[1].u_list.u_sram.u_macro
DFT_MBIST_BAD_BANK_BIT   ?= 19

dft-mbist-bad: dft-mbist-bad-bank dft-mbist-bad-top

dft-mbist-bad-bank: $(DFT_CELLS) $(DFT_BANK_DEPS) $(DFT_MBIST_BAD_MODELS)
	@mkdir -p $(DFT_DIR)/bad
	@$(call dft_mbist_files,$(DFT_MBIST_BAD_MODELS),tb/dft/mbist_bank_tb.sv,$(DFT_BANK_NETLIST)) > $(DFT_DIR)/bad/mbist_bank.f
	@if $(call dft_run,$(DFT_DIR)/bad/mbist_bank.f,mbist_bank_tb,$(DFT_DIR)/bad/mbist_bank.log,\
	  $(DFT_NETLIST_OPTIONS) '+stuck_macro=$(DFT_MBIST_BAD_BANK_MACRO)' +stuck_bit=$(DFT_MBIST_BAD_BANK_BIT),MBIST PASS); then \
	  echo "bank memory BIST passed a stuck read bit"; exit 1; fi
	@[ $$(grep -c '^stuck-at-0 ' $(DFT_DIR)/bad/mbist_bank.log) -eq 1 ] || { echo "fault not planted in exactly one macro"; exit 1; }
	@grep -q '^bist_fail rose' $(DFT_DIR)/bad/mbist_bank.log || { echo "bist_fail not reported"; exit 1; }
	@echo "bank memory BIST failed on the stuck bit, as it must"

# dft_mbist_bad_top(case, macro, bit, fail status): the status read through
# the TAP must show every controller done and the given fail bits alone
define dft_mbist_bad_top
	@mkdir -p $(DFT_DIR)/bad
	@$(call dft_mbist_files,$(DFT_MBIST_BAD_MODELS),tb/dft/mbist_top_tb.sv,$(DFT_BANK_NETLIST) $(DFT_TOP_NETLIST)) \
	  > $(DFT_DIR)/bad/mbist_top_$(1).f
	@if $(call dft_run,$(DFT_DIR)/bad/mbist_top_$(1).f,mbist_top_tb,$(DFT_DIR)/bad/mbist_top_$(1).log,\
	  $(DFT_NETLIST_OPTIONS) '+stuck_macro=$(2)' +stuck_bit=$(3),MBIST PASS); then \
	  echo "top memory BIST passed a stuck read bit in $(2)"; exit 1; fi
	@[ $$(grep -c '^stuck-at-0 ' $(DFT_DIR)/bad/mbist_top_$(1).log) -eq 1 ] || \
	  { echo "fault not planted in exactly one macro"; exit 1; }
	@grep -q '^status done 11111 fail $(4)$$' $(DFT_DIR)/bad/mbist_top_$(1).log || \
	  { echo "status does not name the controller of $(2) alone"; exit 1; }
	@echo "top memory BIST reported the stuck bit in $(2) through the TAP, as it must"
endef

# One macro of the map controller (fail bit 0) and one of bank 2 (bit 3)
dft-mbist-bad-top: $(DFT_CELLS) $(DFT_BANK_DEPS) $(DFT_TOP_DEPS) $(DFT_MBIST_BAD_MODELS)
	$(call dft_mbist_bad_top,map,u_map_cache.g_way[3].u_sram.u_macro,100,00001)
	$(call dft_mbist_bad_top,bank,u_bank2.u_staging.g_sram[1].u_sram.u_macro,5,01000)

# The top's RTL with a two-bit BYPASS register must fail on both BYPASS
# codes and on nothing else. The bench stops after its TAP steps.
dft-tap-bad:
	tclsh tests/cases/tap_bypass_bad.tcl $(DFT_RTL_FILES) $(DFT_DIR)/bad_tap
	@printf '%s\n' tb/dft/mbist_census.sv tb/dft/mbist_jtag.sv tb/dft/mbist_top_tb.sv >> $(DFT_DIR)/bad_tap/rtl_files.f
	@if $(call dft_run,$(DFT_DIR)/bad_tap/rtl_files.f,mbist_top_tb,$(DFT_DIR)/bad_tap/mbist_top.log,+tap_only,TAP PASS); then \
	  echo "TAP check passed a two-bit BYPASS"; exit 1; fi
	@[ $$(grep -c '^ERROR IR [5f] is not a one-bit register' $(DFT_DIR)/bad_tap/mbist_top.log) -eq 2 ] || \
	  { echo "BYPASS not reported on both codes"; exit 1; }
	@[ $$(grep -c '^ERROR' $(DFT_DIR)/bad_tap/mbist_top.log) -eq 2 ] || { echo "TAP check failed on more than BYPASS"; exit 1; }
	@echo "TAP check failed on the two-bit BYPASS, as it must"
