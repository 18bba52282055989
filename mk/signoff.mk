# ----------------------------------------------------------------------
# signoff.mk
# Release run from RTL to signed-off GDS
# ----------------------------------------------------------------------

# The top's level check reads the bank's run under build/signoff
SIGNOFF_OUT   ?= build/signoff
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-layout signoff-bank signoff-top signoff-scripts signoff-verdict

# Each step is a make of its own, run in this order, so that the two
# sign-off runs never overlap. The layout must be built for anything
# else to run; after it every step runs even where an earlier one failed
# or stayed open, so that the release run reports every check, and the
# run fails at the end if any step did.
signoff:
	$(MAKE) --no-print-directory signoff-layout
	@failed=""; \
	for step in signoff-bank signoff-top signoff-scripts signoff-verdict; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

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
# The project's own checks and the hand-off views
# ----------------------------------------------------------------------

SIGNOFF_SCRIPTS := dft checks flat-timing ir-combined handoff handoff-check

signoff-scripts:
	@failed=""; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(SIGNOFF_SCRIPTS)"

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
