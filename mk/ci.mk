# ----------------------------------------------------------------------
# ci.mk
# Continuous integration steps and their summary
# ----------------------------------------------------------------------

include tools/equiv.mk

CI_DIR     := build/ci
CI_SIGNOFF := $(CI_DIR)/signoff
comma      := ,

# The bench checks run with coverage, since the RTL is frozen, and with
# mutants, since every bench run passes. Each mutant repeats the runs.
CI_MUTANTS ?= 1
CI_CHECKS  := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

# The sign-off command's results do not depend on its job count, so CI
# gives it every core. Layout and synthesis keep their fixed count.
CI_JOBS ?= $(shell nproc)

# Steps in order, each with the step it needs after a colon
CI_STEPS := lock bench place equivalence:place early-bank:place early-top floorplan:place

.PHONY: ci ci-lock ci-bench ci-place ci-equivalence ci-early-bank ci-early-top ci-floorplan

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

# Every step runs, except one whose needed step failed, which counts as
# failed too. The last line gives the counts.
ci:
	@mkdir -p $(CI_DIR)/logs
	@: > $(CI_DIR)/steps.txt
	@set -o pipefail; passed=0; failed=0; failed_steps=" "; \
	for entry in $(CI_STEPS); do \
	  step=$${entry%%:*}; need=$${entry#$$step}; need=$${need#:}; \
	  start=$$(date +%s); \
	  if [ -n "$$need" ] && [[ "$$failed_steps" == *" $$need "* ]]; then \
	    echo "== $$step: not run, $$need failed"; result=failed; \
	  else \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step 2>&1 | tee $(CI_DIR)/logs/$$step.log; \
	    then result=passed; else result=failed; fi; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  printf '%-14s %-8s %6d s\n' $$step $$result $$seconds >> $(CI_DIR)/steps.txt; \
	  if [ $$result = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failed_steps="$$failed_steps$$step "; fi; \
	done; \
	echo; cat $(CI_DIR)/steps.txt; echo; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

ci-lock:
	signoff lock

ci-bench:
	signoff run signoff/terek_cpk.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_SIGNOFF)/bench

# The bank through global placement, where the stage checks stop the
# flow on unconstrained endpoints, unmatched constraints, illegal macros
# and open supplies
ci-place:
	$(MAKE) --no-print-directory $(BANK)/3_1_global.odb

ci-equivalence:
	$(MAKE) --no-print-directory equiv-bank

ci-early-bank:
	$(MAKE) --no-print-directory $(BANK)/3_1_global.odb
	signoff run signoff/cpk_bank.toml --early $(BANK)/3_1_global.def -j $(CI_JOBS) \
	  --out $(CI_SIGNOFF)/early_cpk_bank

# The top is not placed in CI, so its synthesized netlist is judged
ci-early-top:
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/terek_cpk.toml --early $(TOP)/synth/synth.v -j $(CI_JOBS) \
	  --out $(CI_SIGNOFF)/early_terek_cpk

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan
