# ----------------------------------------------------------------------
# checks.mk
# Hand-off checks beside the sign-off command
# ----------------------------------------------------------------------

# Stage database of each level that the checks read. 6_final is the
# routed database; any earlier stage name works too.
CHECK_BANK_STAGE ?= 6_final
CHECK_TOP_STAGE  ?= 6_final

# The routed bank comes with its DEF, the routed top with route-top
CHECK_BANK_DB := $(if $(filter 6_final,$(CHECK_BANK_STAGE)),$(BANK)/final/cpk_bank.def,$(BANK)/$(CHECK_BANK_STAGE).odb)
CHECK_TOP_DB  := $(if $(filter 6_final,$(CHECK_TOP_STAGE)),route-top,$(TOP)/$(CHECK_TOP_STAGE).odb)

CHECK_BANK_ENV = $(BANK_ENV) FLOW_LEVEL=cpk_bank FLOW_STAGE=$(CHECK_BANK_STAGE)
CHECK_TOP_ENV  = $(TOP_ENV) FLOW_LEVEL=terek_cpk FLOW_STAGE=$(CHECK_TOP_STAGE) \
  FLOW_NOTCH_DOC=doc/interface.rst

# run_check(environment, script, log, tag): one layout session, which
# passes if it ends well and prints the tag's PASS line
run_check = $(1) FLOW_CASE= $(call layout_status,$(strip $(2)),$(strip $(3))); status=$$?; \
  grep -E '^$(strip $(4)) ' $(3); [ $$status -eq 0 ] && grep -q '^$(strip $(4)) PASS' $(3)

# expect_failure(environment, script, case, log, pattern): the same
# session on a broken copy must fail, on the finding the case planted
expect_failure = if $(1) FLOW_CASE=$(strip $(3)) $(call layout_status,$(strip $(2)),$(strip $(4))); then \
    echo "$(notdir $(2)) passed $(strip $(3))"; exit 1; \
  fi; \
  grep -E '$(strip $(5))' $(4) || { echo "$(notdir $(2)) failed on $(strip $(3)) for another reason"; \
    tail -20 $(4); exit 1; }

.PHONY: checks checks-bad check-vt check-vt-bank check-vt-top check-layout-bank \
        check-layout-top check-notch-pins notch-pins-doc check-vt-bad \
        check-layout-bank-bad check-layout-top-bad check-notch-pins-bad \
        register-counts register-counts-doc

checks: check-vt check-layout-bank check-layout-top check-notch-pins

checks-bad: check-vt-bad check-layout-bank-bad check-layout-top-bad check-notch-pins-bad

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

check-vt: check-vt-bank check-vt-top

check-vt-bank: $(CHECK_BANK_DB)
	@$(call run_check,$(CHECK_BANK_ENV),scripts/check_vt_mix.tcl,$(BANK)/logs/check_vt.log,VT)

# The top counts each bank copy with the bank's own report
check-vt-top: check-vt-bank $(CHECK_TOP_DB)
	@$(call run_check,$(CHECK_TOP_ENV) FLOW_VT_PARTS=$(BANK)/reports/vt_mix.rpt,\
	  scripts/check_vt_mix.tcl,$(TOP)/logs/check_vt.log,VT)

check-vt-bad: $(CHECK_BANK_DB)
	@$(call expect_failure,$(CHECK_BANK_ENV),scripts/check_vt_mix.tcl,\
	  tests/cases/vt_mix_bad.tcl,$(BANK)/logs/check_vt_bad.log,^VT FAIL cpk_bank: SLVT on)

# ----------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------

# The floorplan check on a later stage: standard-cell density of the
# bank, the channels between the top's partitions, and the rest of the
# floorplan's rules as built
check-layout-bank: $(CHECK_BANK_DB)
	@$(call run_check,$(CHECK_BANK_ENV),scripts/check_floorplan.tcl,\
	  $(BANK)/logs/check_layout.log,FLOORPLAN)

check-layout-top: $(CHECK_TOP_DB)
	@$(call run_check,$(CHECK_TOP_ENV),scripts/check_floorplan.tcl,\
	  $(TOP)/logs/check_layout.log,FLOORPLAN)

check-layout-bank-bad: $(CHECK_BANK_DB)
	@$(call expect_failure,$(CHECK_BANK_ENV),scripts/check_floorplan.tcl,\
	  tests/cases/density_bad.tcl,$(BANK)/logs/check_layout_bad.log,^FLOORPLAN FAIL utilization)

check-layout-top-bad: $(CHECK_TOP_DB)
	@$(call expect_failure,$(CHECK_TOP_ENV),scripts/check_floorplan.tcl,\
	  tests/cases/channels_bad.tcl,$(TOP)/logs/check_layout_bad.log,^FLOORPLAN FAIL channels)

# ----------------------------------------------------------------------
# Notch pin order
# ----------------------------------------------------------------------

check-notch-pins: $(CHECK_TOP_DB)
	@$(call run_check,$(CHECK_TOP_ENV),scripts/check_notch_pins.tcl,\
	  $(TOP)/logs/check_notch_pins.log,NOTCH)

check-notch-pins-bad: $(CHECK_TOP_DB)
	@$(call expect_failure,$(CHECK_TOP_ENV),scripts/check_notch_pins.tcl,\
	  tests/cases/notch_pins_bad.tcl,$(TOP)/logs/check_notch_pins_bad.log,^NOTCH FAIL)

# Writes the pin table of the interface document from the layout
notch-pins-doc: $(CHECK_TOP_DB)
	$(CHECK_TOP_ENV) FLOW_CASE= FLOW_NOTCH_WRITE=1 \
	  $(call layout,scripts/check_notch_pins.tcl,$(TOP)/logs/notch_pins_doc.log)
	@grep -E '^NOTCH' $(TOP)/logs/notch_pins_doc.log

# ----------------------------------------------------------------------
# Register counts
# ----------------------------------------------------------------------

# Registers per unit from the synthesized netlists of both levels. The
# netlists are read as they stand, so a count never starts a synthesis.
# make synth-bank and synth-top bring them up to date.
REGISTER_NETLISTS := $(TOP)/synth/synth.v $(BANK)/synth/synth.v

register-counts:
	python3 scripts/register_counts.py $(REGISTER_NETLISTS)

# Writes the register tables of the specification
register-counts-doc:
	python3 scripts/register_counts.py $(REGISTER_NETLISTS) doc/specification.rst
