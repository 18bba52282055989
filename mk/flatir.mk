# ----------------------------------------------------------------------
# flatir.mk
# Flat timing and combined IR drop across the hierarchy
# ----------------------------------------------------------------------

# Both read the finished layouts and never remake them, so a stage that
# is out of date is used as it stands and a missing one fails the run.

FLATIR_OUT     := build/flatir
FLATIR_THREADS ?= 2

.PHONY: flat-timing flat-timing-bad ir-combined ir-combined-bad ir-combined-bad-run clock-latency spine-figures

flat-timing flat-timing-bad ir-combined ir-combined-bad-run clock-latency spine-figures: THREADS = $(FLATIR_THREADS)

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# FLAT_LEVEL=cpk_bank times the routed bank alone against its own SDC,
# which checks the script against the bank's own routed figures.
FLAT_LEVEL   ?= terek_cpk
FLAT_MODES   ?= func shift mbist
FLAT_CORNERS ?= slow fast

FLAT_TOP_NETLIST ?= $(TOP)/final/terek_cpk.v
FLAT_TOP_SPEF    ?= $(TOP)/final/terek_cpk.spef
FLAT_TOP_SUMMARY ?= $(TOP)/reports/6_final.summary.rpt

FLAT_ENV = FLOW_OUT=$(FLATIR_OUT) FLAT_LEVEL=$(FLAT_LEVEL) \
  FLAT_NETLIST=$(if $(filter cpk_bank,$(FLAT_LEVEL)),$(BANK)/final/cpk_bank.v,$(FLAT_TOP_NETLIST)) \
  FLAT_SPEF=$(if $(filter cpk_bank,$(FLAT_LEVEL)),$(BANK)/final/cpk_bank.spef,$(FLAT_TOP_SPEF)) \
  FLAT_BANK_NETLIST=$(BANK)/final/cpk_bank.v FLAT_BANK_SPEF=$(BANK)/final/cpk_bank.spef \
  FLAT_BANK_SUMMARY=$(BANK)/reports/6_final.summary.rpt \
  FLAT_VIEW_SUMMARY=$(if $(filter cpk_bank,$(FLAT_LEVEL)),,$(FLAT_TOP_SUMMARY))

# flat_sessions(case, log tag): one session a mode and corner; the
# status is 1 if any of them failed
define flat_sessions
	@mkdir -p $(FLATIR_OUT)/logs
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    log=$(FLATIR_OUT)/logs/flat_$(FLAT_LEVEL)_$${mode}_$${corner}$(2).log; \
	    $(FLAT_ENV) FLAT_CASE=$(1) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      $(call layout_status,scripts/flat_timing.tcl,$$log) || status=1; \
	    grep -E '^FLAT' $$log || { tail -20 $$log; status=1; }; \
	  done; \
	done; \
	echo $$status > $(FLATIR_OUT)/flat$(2).status
endef

flat-timing:
	$(call flat_sessions,,)
	@test "$$(cat $(FLATIR_OUT)/flat.status)" = 0

# A tightened clock and a bank SPEF left out must fail every session,
# on slack and on the unannotated nets both
flat-timing-bad: FLAT_MODES = func
flat-timing-bad:
	$(call flat_sessions,tests/cases/flat_timing_bad.tcl,_bad)
	@test "$$(cat $(FLATIR_OUT)/flat_bad.status)" = 1 \
	  || { echo "flat timing passed a broken case"; exit 1; }
	@for corner in $(FLAT_CORNERS); do \
	  log=$(FLATIR_OUT)/logs/flat_$(FLAT_LEVEL)_func_$${corner}_bad.log; \
	  grep -q '^FLAT FAIL.*slack' $$log || { echo "no slack failure at $$corner"; exit 1; }; \
	  grep -q '^FLAT FAIL.*without parasitics' $$log || { echo "no parasitics failure at $$corner"; exit 1; }; \
	done
	@echo "flat timing failed the broken case on slack and parasitics at every corner"

# ----------------------------------------------------------------------
# Combined IR drop
# ----------------------------------------------------------------------

# Three sessions: the contact points of the top's grid on each bank,
# the bank fed at them, then the top fed at the bumps with each bank's
# power, which adds the bank's drop to the top's at its pins. Each
# level's instance power is the workload's, from the table of its own
# sign-off run, so the sign-off runs come first and a missing table
# fails the check. IR_BANK_POWER= and IR_TOP_POWER= (empty) take the
# timer's default activity instead, which is below the workload's peak.
IR_TOP_DEF    ?= $(TOP)/final/terek_cpk.def
IR_TOP_SPEF   ?= $(TOP)/final/terek_cpk.spef
IR_BANK_POWER ?= $(SIGNOFF_OUT)/cpk_bank/power/instances.tsv
IR_TOP_POWER  ?= $(SIGNOFF_OUT)/terek_cpk/power/instances.tsv

IR_ENV = FLOW_OUT=$(FLATIR_OUT) IR_TOP_DEF=$(IR_TOP_DEF) IR_TOP_SPEF=$(IR_TOP_SPEF) \
  IR_BANK_DEF=$(BANK)/final/cpk_bank.def IR_BANK_SPEF=$(BANK)/final/cpk_bank.spef \
  IR_BANK_LEF=$(BANK)/views/cpk_bank.lef IR_BANK_LIB=$(BANK)/views/cpk_bank_ss.lib \
  IR_BANK_POWER=$(IR_BANK_POWER) IR_TOP_POWER=$(IR_TOP_POWER)

# ir_sessions(case, log tag)
define ir_sessions
	@mkdir -p $(FLATIR_OUT)/logs
	@for step in points bank top; do \
	  log=$(FLATIR_OUT)/logs/ir_$${step}$(2).log; \
	  $(IR_ENV) IR_CASE=$(1) IR_STEP=$$step \
	    $(call layout_status,scripts/ir_combined.tcl,$$log) \
	    || { grep -E '^(IR|FLOW CHECK)' $$log || tail -20 $$log; exit 1; }; \
	  grep -E '^IR' $$log; \
	done
endef

ir-combined:
	$(call ir_sessions,,)

# Four times the power must fail on both rails
ir-combined-bad:
	@if $(MAKE) --no-print-directory ir-combined-bad-run; then \
	  echo "combined IR passed four times the power"; exit 1; \
	fi
	@for rail in VDD VSS; do \
	  grep -q "^IR FAIL.*$$rail drop" $(FLATIR_OUT)/logs/ir_top_bad.log \
	    || { echo "no $$rail failure at four times the power"; exit 1; }; \
	done
	@echo "combined IR failed four times the power on both rails"

ir-combined-bad-run:
	$(call ir_sessions,tests/cases/ir_power_scaled.tcl,_bad)

# ----------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------

# Mean clock arrival at the routed top's registers at SS, which the port
# budgets count from, and the arrival at each bank's clock pin
clock-latency:
	@mkdir -p $(FLATIR_OUT)/logs
	FLOW_OUT=$(FLATIR_OUT) FLOW_BANK_LEF=$(BANK)/views/cpk_bank.lef \
	  FLOW_BANK_LIB=$(BANK)/views/cpk_bank_ss.lib LATENCY_DB=$(TOP)/6_final.odb \
	  LATENCY_SPEF=$(TOP)/final/terek_cpk.spef \
	  $(call layout,scripts/clock_latency.tcl,$(FLATIR_OUT)/logs/clock_latency.log)
	@grep -E '^LATENCY' $(FLATIR_OUT)/logs/clock_latency.log

# ----------------------------------------------------------------------
# Spine figures
# ----------------------------------------------------------------------

# Delay per length of the routed top's repeater stages by layer group and
# cell size, and the spine segments of its placement, which the
# specification's spine timing plan quotes
spine-figures:
	@mkdir -p $(FLATIR_OUT)/logs
	FLOW_OUT=$(FLATIR_OUT) WIRE_DB=$(TOP)/6_final.odb WIRE_SPEF=$(TOP)/final/terek_cpk.spef \
	  WIRE_SDC=constraints/terek_cpk_func.sdc WIRE_BANK_LEF=$(BANK)/views/cpk_bank.lef \
	  WIRE_BANK_LIB=$(BANK)/views/cpk_bank_ss.lib WIRE_OUT=$(FLATIR_OUT)/wire_stages.txt \
	  $(call layout,scripts/wire_stages.tcl,$(FLATIR_OUT)/logs/wire_stages.log)
	python3 scripts/spine_figures.py $(TOP)/final/terek_cpk.def $(BANK)/views/cpk_bank.lef \
	  $(FLATIR_OUT)/wire_stages.txt | tee $(FLATIR_OUT)/spine_figures.txt
