# ----------------------------------------------------------------------
# dft.mk
# Scan shift and reset unknown-value checks
# ----------------------------------------------------------------------

include tools/dft.mk

DFT_DIR  := build/dft
DFT_SEED ?= 1

DFT_BANK_FLOW   ?= build/flow/cpk_bank
DFT_TOP_FLOW    ?= build/flow/terek_cpk
DFT_BANK_CHAINS ?= $(DFT_BANK_FLOW)/scan_chains.txt
DFT_TOP_CHAINS  ?= $(DFT_TOP_FLOW)/scan_chains.txt

# Netlist of each level: placed by default, or routed with
# DFT_BANK_STAGE=final. A layout stage writes the netlist beside its
# database or DEF, so that target brings both up to date.
DFT_BANK_STAGE ?= 3_2_place
DFT_TOP_STAGE  ?= 3_2_place

ifeq ($(DFT_BANK_STAGE),final)
DFT_BANK_NETLIST ?= $(DFT_BANK_FLOW)/final/cpk_bank.v
DFT_BANK_DEPS    ?= $(DFT_BANK_FLOW)/final/cpk_bank.def
else
DFT_BANK_NETLIST ?= $(DFT_BANK_FLOW)/$(DFT_BANK_STAGE).v
DFT_BANK_DEPS    ?= $(DFT_BANK_FLOW)/$(DFT_BANK_STAGE).odb
endif

ifeq ($(DFT_TOP_STAGE),final)
DFT_TOP_NETLIST ?= $(DFT_TOP_FLOW)/final/terek_cpk.v
DFT_TOP_DEPS    ?= $(DFT_TOP_FLOW)/final/terek_cpk.def
else
DFT_TOP_NETLIST ?= $(DFT_TOP_FLOW)/$(DFT_TOP_STAGE).v
DFT_TOP_DEPS    ?= $(DFT_TOP_FLOW)/$(DFT_TOP_STAGE).odb
endif

DFT_RTL_FILES ?= tb/rtl_files.f

.PHONY: dft dft-bad dft-scan dft-scan-bank dft-scan-top dft-scan-bad \
        dft-xcheck dft-xcheck-bank dft-xcheck-top dft-xcheck-bad

dft: dft-scan dft-xcheck

dft-bad: dft-scan-bad dft-xcheck-bad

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

# chain_lengths(report, index offset): plusargs with each chain's length
chain_lengths = $$(awk -v offset=$(2) '/^chain/ { printf "+length_%d=%d ", $$2 + offset, $$6 }' $(1))

# check_flop_count(netlist, report): every scan flop lies on a chain
check_flop_count = flops=$$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_' $(1)); \
  chained=$$(awk '/^chain/ { sum += $$6 } END { print sum + 0 }' $(2)); \
  echo "scan flops $$flops, on chains $$chained"; \
  [ "$$flops" -gt 0 ] && [ "$$flops" -eq "$$chained" ] || { echo "SCAN FAIL: flops off the chains"; exit 1; }

# run_check(file list, top, log, options, verdict): a run passes only with
# exit status 0 and its verdict line in the log
run_check = start=$$(date +%s); \
  $(call dft_simulate,$(1),$(2),$(3),$(4)); status=$$?; \
  grep -E '^(chain|shift|scan flops|cycles|transfers|reset|ready|ERROR)|unknown|PASS|FAIL' $(3); \
  echo "run time $$(( $$(date +%s) - start )) s, log $(3)"; \
  [ $$status -eq 0 ] && grep -q '^$(5)' $(3)

dft-scan: dft-scan-bank dft-scan-top

dft-scan-bank: $(DFT_CELLS) $(DFT_BANK_DEPS)
	@mkdir -p $(DFT_DIR)
	@printf '%s\n' $(DFT_NETLIST_SOURCES) tb/dft/scan_shift_bank_tb.sv $(DFT_BANK_NETLIST) > $(DFT_DIR)/scan_bank.f
	@$(call check_flop_count,$(DFT_BANK_NETLIST),$(DFT_BANK_CHAINS))
	@$(call run_check,$(DFT_DIR)/scan_bank.f,scan_shift_bank_tb,$(DFT_DIR)/scan_bank.log,\
	  $(DFT_NETLIST_OPTIONS) +seed=$(DFT_SEED) $(call chain_lengths,$(DFT_BANK_CHAINS),0),SCAN PASS)

# Bank chain k of bank b is top chain 2b + k
dft-scan-top: $(DFT_CELLS) $(DFT_BANK_DEPS) $(DFT_TOP_DEPS)
	@mkdir -p $(DFT_DIR)
	@printf '%s\n' $(DFT_NETLIST_SOURCES) tb/dft/scan_shift_top_tb.sv $(DFT_BANK_NETLIST) $(DFT_TOP_NETLIST) \
	  > $(DFT_DIR)/scan_top.f
	@$(call check_flop_count,$(DFT_TOP_NETLIST),$(DFT_TOP_CHAINS))
	@$(call run_check,$(DFT_DIR)/scan_top.f,scan_shift_top_tb,$(DFT_DIR)/scan_top.log,\
	  $(DFT_NETLIST_OPTIONS) +seed=$(DFT_SEED) $(foreach first,0 2 4 6,$(call chain_lengths,$(DFT_BANK_CHAINS),$(first))) \
	  $(call chain_lengths,$(DFT_TOP_CHAINS),0),SCAN PASS)

# A bank netlist with two links of chain 0 swapped must fail
dft-scan-bad: $(DFT_CELLS) $(DFT_BANK_DEPS)
	@mkdir -p $(DFT_DIR)/bad
	tclsh tests/cases/scan_swap_links.tcl $(DFT_BANK_NETLIST) $(DFT_BANK_CHAINS) $(DFT_DIR)/bad/cpk_bank.v
	@printf '%s\n' $(DFT_NETLIST_SOURCES) tb/dft/scan_shift_bank_tb.sv $(DFT_DIR)/bad/cpk_bank.v > $(DFT_DIR)/bad/scan_bank.f
	@if $(call run_check,$(DFT_DIR)/bad/scan_bank.f,scan_shift_bank_tb,$(DFT_DIR)/bad/scan_bank.log,\
	  $(DFT_NETLIST_OPTIONS) +seed=$(DFT_SEED) $(call chain_lengths,$(DFT_BANK_CHAINS),0),SCAN PASS); then \
	  echo "scan check passed a broken chain"; exit 1; fi
	@grep -q '^chain 0 .* mismatches *[1-9]' $(DFT_DIR)/bad/scan_bank.log || { echo "chain 0 not reported"; exit 1; }
	@echo "scan check failed on the swapped links, as it must"

# ----------------------------------------------------------------------
# Unknown values after reset
# ----------------------------------------------------------------------

DFT_XCHECK_ARGS ?=

dft-xcheck: dft-xcheck-bank dft-xcheck-top

dft-xcheck-bank:
	@mkdir -p $(DFT_DIR)
	@grep -E '^ *[^/ ]' $(DFT_RTL_FILES) > $(DFT_DIR)/xcheck_bank.f
	@printf '%s\n' tb/dft/xcheck_monitor.sv tb/dft/xcheck_bank_tb.sv >> $(DFT_DIR)/xcheck_bank.f
	@$(call run_check,$(DFT_DIR)/xcheck_bank.f,xcheck_bank_tb,$(DFT_DIR)/xcheck_bank.log,$(DFT_XCHECK_ARGS),XCHECK PASS)

dft-xcheck-top:
	@mkdir -p $(DFT_DIR)
	@grep -E '^ *[^/ ]' $(DFT_RTL_FILES) > $(DFT_DIR)/xcheck_top.f
	@printf '%s\n' tb/dft/xcheck_monitor.sv tb/dft/xcheck_top_tb.sv >> $(DFT_DIR)/xcheck_top.f
	@$(call run_check,$(DFT_DIR)/xcheck_top.f,xcheck_top_tb,$(DFT_DIR)/xcheck_top.log,$(DFT_XCHECK_ARGS),XCHECK PASS)

# The top with the read merge's slot valids left unreset must fail on
# m_axis_rd_tvalid
dft-xcheck-bad:
	tclsh tests/cases/xcheck_drop_reset.tcl $(DFT_RTL_FILES) $(DFT_DIR)/bad_rtl
	@printf '%s\n' tb/dft/xcheck_monitor.sv tb/dft/xcheck_top_tb.sv >> $(DFT_DIR)/bad_rtl/rtl_files.f
	@if $(call run_check,$(DFT_DIR)/bad_rtl/rtl_files.f,xcheck_top_tb,$(DFT_DIR)/bad_rtl/xcheck_top.log,\
	  $(DFT_XCHECK_ARGS),XCHECK PASS); then \
	  echo "unknown-value check passed an unreset valid"; exit 1; fi
	@grep -q '^m_axis_rd_tvalid unknown' $(DFT_DIR)/bad_rtl/xcheck_top.log || { echo "m_axis_rd_tvalid not reported"; exit 1; }
	@echo "unknown-value check failed on the unreset valid, as it must"
