# ----------------------------------------------------------------------
# signoff.mk
# Release run from RTL to signed-off GDS
# ----------------------------------------------------------------------

SIGNOFF_OUT   ?= build/signoff-release
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-layout signoff-bank signoff-top signoff-scripts signoff-verdict

# Each step is a make of its own, run in this order, so that the first
# one to fail ends the run and the two sign-off runs never overlap. A
# level whose sign-off is only OPEN lets the run go on, and the verdict
# at the end fails it.
signoff:
	$(MAKE) --no-print-directory signoff-layout
	$(MAKE) --no-print-directory signoff-bank
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory signoff-scripts
	$(MAKE) --no-print-directory signoff-verdict

# ----------------------------------------------------------------------
# Layout of both levels
# ----------------------------------------------------------------------

# The bank to GDS with its hand-off views first, because the top is
# built and judged with them
signoff-layout:
	$(MAKE) --no-print-directory route-bank gds-bank views-bank
	$(MAKE) --no-print-directory route-top gds-top

# ----------------------------------------------------------------------
# Sign-off of each level
# ----------------------------------------------------------------------

signoff_run = mkdir -p $(SIGNOFF_OUT) && set -o pipefail && \
  signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_FLAGS) \
  2>&1 | tee $(SIGNOFF_OUT)/$(1).log

signoff-bank:
	$(call signoff_run,cpk_bank)

signoff-top:
	$(call signoff_run,terek_cpk)

# ----------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------

signoff-scripts:
	$(MAKE) --no-print-directory dft
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory flat-timing
	$(MAKE) --no-print-directory ir-combined

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

# Signed off only if every level's last line is SIGNOFF PASS
signoff-verdict:
	@verdicts=""; released=1; \
	for level in cpk_bank terek_cpk; do \
	  verdict=$$(tail -n 1 $(SIGNOFF_OUT)/$$level.log 2>/dev/null); \
	  verdicts="$$verdicts $$level: $${verdict:-no verdict}."; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) released=0 ;; esac; \
	done; \
	if [ $$released -eq 1 ]; then echo "RELEASE PASS:$$verdicts"; \
	else echo "RELEASE FAIL, not signed off:$$verdicts"; exit 1; fi
