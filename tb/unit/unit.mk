# ----------------------------------------------------------------------
# unit.mk
# Build and run the unit testbenches
# ----------------------------------------------------------------------

# Every tb/unit/NAME.sv holds module NAME and prints UNIT PASS or UNIT FAIL
UNIT_BENCHES := $(sort $(wildcard tb/unit/*_tb.sv))
UNIT_NAMES   := $(notdir $(UNIT_BENCHES:.sv=))
UNIT_BUILD   ?= build/unit
UNIT_SEED    ?= 1

.PHONY: unit $(addprefix unit-,$(UNIT_NAMES))

unit: $(addprefix unit-,$(UNIT_NAMES))

$(addprefix unit-,$(UNIT_NAMES)): unit-%:
	@mkdir -p $(UNIT_BUILD)/$*
	verilator --binary --timing -Wno-fatal -j 2 --top-module $* -Mdir $(UNIT_BUILD)/$* \
	  -f tb/rtl_files.f tb/unit/$*.sv > $(UNIT_BUILD)/$*/build.log 2>&1
	$(UNIT_BUILD)/$*/V$* +verilator+seed+$(UNIT_SEED) > $(UNIT_BUILD)/$*/run.log 2>&1; \
	  grep -E '^UNIT (PASS|FAIL)' $(UNIT_BUILD)/$*/run.log || echo "$*: no verdict"
	@grep -q '^UNIT PASS' $(UNIT_BUILD)/$*/run.log && ! grep -q 'UNIT FAIL' $(UNIT_BUILD)/$*/run.log
