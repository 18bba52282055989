# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels and their cross-check
# ----------------------------------------------------------------------

HANDOFF         := build/handoff
HANDOFF_BAD     := build/handoff_bad
HANDOFF_RUN     ?= local
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift mbist

# The views read the routed layouts as they stand. No target here
# depends on a flow stamp or stage, so a hand-off never rebuilds the
# layout it describes.
HANDOFF_BANK_FLOW := $(BANK)
HANDOFF_TOP_FLOW  := $(TOP)

.PHONY: handoff handoff-bank handoff-top handoff-check handoff-check-bad

handoff handoff-bank handoff-top: override THREADS := $(HANDOFF_THREADS)

handoff_mark = python3 scripts/handoff_stamp.py --run $(HANDOFF_RUN)

# The kit has one set of extraction rules, so each corner's SPEF is the
# same extraction
HANDOFF_SPEF_NOTE := one set of extraction rules in the kit: the same parasitics at every corner

# handoff_level(level, flow folder, environment, timing constraints):
# the GDS as streamed by the flow, the netlist and parasitics copied,
# and one layout session for the abstract, each corner and each mode.
# The kit has no metal-fill rules, so the GDS carries no fill.
define handoff_level
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/logs
	cp $(2)/final/$(1).gds $(HANDOFF)/$(1)/$(1).gds
	$(handoff_mark) copy $(2)/final/$(1).v $(HANDOFF)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_mark) copy --note "$(HANDOFF_SPEF_NOTE)" $(2)/final/$(1).spef \
	    $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	$(3) FLOW_VIEW=lef $(call layout,scripts/handoff_views.tcl,$(HANDOFF)/$(1)/logs/lef.log)
	for mode in $(HANDOFF_MODES); do \
	  $(3) FLOW_VIEW=sdc FLOW_MODE=$$mode FLOW_SDC=constraints/$(1)_$$mode.sdc \
	    $(call layout,scripts/handoff_views.tcl,$(HANDOFF)/$(1)/logs/sdc_$$mode.log); \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(3) FLOW_VIEW=$$corner FLOW_SDC=$(4) \
	    $(call layout,scripts/handoff_views.tcl,$(HANDOFF)/$(1)/logs/$$corner.log); \
	done
	$(handoff_mark) mark $(HANDOFF)/$(1)/$(1).lef \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
endef

HANDOFF_BANK_ENV = FLOW_OUT=$(HANDOFF)/cpk_bank FLOW_LEVEL=cpk_bank \
  FLOW_DATABASE=$(HANDOFF_BANK_FLOW)/6_final.odb FLOW_SPEF=$(HANDOFF_BANK_FLOW)/final/cpk_bank.spef

# The top reads the bank views it was built with, of the session's
# corner (the slow one for the abstract and the constraints)
HANDOFF_TOP_ENV = FLOW_OUT=$(HANDOFF)/terek_cpk FLOW_LEVEL=terek_cpk \
  FLOW_DATABASE=$(HANDOFF_TOP_FLOW)/6_final.odb FLOW_SPEF=$(HANDOFF_TOP_FLOW)/final/terek_cpk.spef \
  FLOW_BANK_LEF=$(HANDOFF_BANK_FLOW)/views/cpk_bank.lef \
  FLOW_BANK_LIB=$(HANDOFF_BANK_FLOW)/views/cpk_bank_$${corner:-ss}.lib FLOW_HOOKS=$(LAYOUT_HOOKS)

handoff:
	@$(MAKE) --no-print-directory handoff-bank
	@$(MAKE) --no-print-directory handoff-top
	@$(handoff_mark) manifest $(HANDOFF)

handoff-bank:
	$(call handoff_level,cpk_bank,$(HANDOFF_BANK_FLOW),$(HANDOFF_BANK_ENV),$(SDC_BANK_VIEWS))

handoff-top:
	$(call handoff_level,terek_cpk,$(HANDOFF_TOP_FLOW),$(HANDOFF_TOP_ENV),$(SDC_TOP))

# ----------------------------------------------------------------------
# Cross-check
# ----------------------------------------------------------------------

HANDOFF_CHECK = python3 scripts/check_views.py --flow $(BUILD) --kit $(LIB_DIR)

handoff-check:
	@set -o pipefail; $(HANDOFF_CHECK) $(HANDOFF) | tee $(HANDOFF)/check.log

# The broken copy must fail, on every fault the case planted: the case
# prints one pattern a fault, which a FAIL line must match
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD) && cp -r $(HANDOFF) $(HANDOFF_BAD)
	@python3 tests/cases/handoff_bad.py $(HANDOFF_BAD) > $(HANDOFF_BAD)/faults.txt
	@if $(HANDOFF_CHECK) $(HANDOFF_BAD) > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "check_views passed the broken views"; exit 1; \
	fi
	@grep -E '^VIEWS FAIL' $(HANDOFF_BAD)/check.log
	@missed=0; while IFS=$$'\t' read -r fault pattern; do \
	  if grep -qE "^VIEWS FAIL .*$$pattern" $(HANDOFF_BAD)/check.log; then \
	    echo "found: $$fault"; \
	  else \
	    echo "missed: $$fault"; missed=1; \
	  fi; \
	done < $(HANDOFF_BAD)/faults.txt; \
	[ -s $(HANDOFF_BAD)/faults.txt ] && [ $$missed -eq 0 ]
