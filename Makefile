# ----------------------------------------------------------------------
# Makefile
# Terek-CPK build from RTL to placed partitions and top
# ----------------------------------------------------------------------

SHELL   := /bin/bash
# Layout and synthesis results repeat only at a fixed thread count
override THREADS := 6
BUILD   := build/flow
BANK    := $(BUILD)/cpk_bank
TOP     := $(BUILD)/terek_cpk

.DEFAULT_GOAL := all

# A stage that fails leaves no output behind, so the next run retries it
.DELETE_ON_ERROR:

include tools/tools.mk
-include mk/ci.mk
-include mk/dft.mk
-include mk/flatir.mk
-include mk/checks.mk
-include mk/handoff.mk
-include mk/signoff.mk
-include tb/bench.mk
-include model/murphi/model.mk

.PHONY: all synth-bank floorplan-bank place-bank clock-bank views-bank \
        route-bank-global route-bank gds-bank \
        synth-top floorplan-top place-top clock-top route-top-global route-top gds-top ci-flow check-floorplan check-floorplan-top \
        check-floorplan-bad picture picture-placed congestion-map route-detours power-sources clean-flow FORCE

all: place-top

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their
# dates. stamp(files, words) rewrites the target only if the hashes of
# the files or the words differ from the last run.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_LIB    := $(sort $(wildcard flow/lib/*.tcl))
# Each level's stages hash only that level's constraints
BANK_CONSTRAINTS := $(sort $(wildcard constraints/cpk_bank*.sdc))
TOP_CONSTRAINTS  := $(sort $(wildcard constraints/terek_cpk*.sdc))
SDC_BANK    ?= constraints/cpk_bank_flow.sdc
SDC_BANK_VIEWS ?= constraints/cpk_bank_func.sdc
SDC_TOP     ?= constraints/terek_cpk_func.sdc

# Bank parameter set at the first synthesis
BANK_PARAMS ?=

# Synthesis sources: the RTL of the file list, without simulation models
$(BUILD)/rtl_files.f: tb/rtl_files.f FORCE
	@mkdir -p $(@D)
	@grep -E '^ *rtl/[A-Za-z0-9_]+\.sv *$$' tb/rtl_files.f | tr -d ' ' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The bank's own sources, from its design file, so that a change of the
# top's RTL never synthesizes the bank again after its sign-off
$(BUILD)/bank_files.f: designs/cpk_bank.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' \
	  $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------
# Bank synthesis
# ----------------------------------------------------------------------

$(BANK)/synth.stamp: $(BUILD)/bank_files.f FORCE
	$(call stamp,$< $$(cat $<) tools/synth.tcl $(BANK_CONSTRAINTS) $(SDC_BANK),$(BANK_SYNTHESIS))

BANK_SYNTHESIS = $(call synthesize,cpk_bank,$(BUILD)/bank_files.f,$(SDC_BANK),$(BANK)/synth,\
  $(if $(BANK_PARAMS),"params=$(BANK_PARAMS)"))

$(BANK)/synth/synth.v: $(BANK)/synth.stamp
	@mkdir -p $(BANK)/logs
	$(BANK_SYNTHESIS) > $(BANK)/logs/synth.log 2>&1 || { tail -40 $(BANK)/logs/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst|total)' $(BANK)/synth/results.rpt

synth-bank: $(BANK)/synth/synth.v

# ----------------------------------------------------------------------
# Bank layout
# ----------------------------------------------------------------------

BANK_ENV = FLOW_OUT=$(BANK) FLOW_SDC=$(SDC_BANK) FLOW_NETLIST=$(BANK)/synth/synth.v

$(BANK)/2_1_floorplan.stamp: $(BANK)/synth/synth.v FORCE
	$(call stamp,$< $(FLOW_LIB) flow/cpk_bank/setup.tcl flow/cpk_bank/floorplan.tcl $(BANK_CONSTRAINTS),)

$(BANK)/2_1_floorplan.odb: $(BANK)/2_1_floorplan.stamp
	$(BANK_ENV) $(call layout,flow/cpk_bank/floorplan.tcl,$(BANK)/logs/2_1_floorplan.log)

$(BANK)/2_2_pdn.stamp: $(BANK)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/cpk_bank/pdn.tcl $(FLOW_LIB) flow/cpk_bank/setup.tcl,)

$(BANK)/2_2_pdn.odb: $(BANK)/2_2_pdn.stamp
	$(BANK_ENV) $(call layout,flow/cpk_bank/pdn.tcl,$(BANK)/logs/2_2_pdn.log)

floorplan-bank: $(BANK)/2_2_pdn.odb

$(BANK)/3_1_global.stamp: $(BANK)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/cpk_bank/place.tcl $(FLOW_LIB) flow/cpk_bank/setup.tcl $(BANK_CONSTRAINTS),)

$(BANK)/3_1_global.odb: $(BANK)/3_1_global.stamp
	$(BANK_ENV) FLOW_STEP=global $(call layout,flow/cpk_bank/place.tcl,$(BANK)/logs/3_1_global.log)
	@cat $(BANK)/reports/3_1_global.summary.rpt

$(BANK)/3_2_place.stamp: $(BANK)/3_1_global.odb FORCE
	$(call stamp,$< flow/cpk_bank/place.tcl $(FLOW_LIB) flow/cpk_bank/setup.tcl $(BANK_CONSTRAINTS),)

$(BANK)/3_2_place.odb: $(BANK)/3_2_place.stamp
	$(BANK_ENV) FLOW_STEP=detail $(call layout,flow/cpk_bank/place.tcl,$(BANK)/logs/3_2_place.log)
	@cat $(BANK)/reports/3_2_place.summary.rpt

place-bank: $(BANK)/3_2_place.odb

$(BANK)/4_clock.stamp: $(BANK)/3_2_place.odb FORCE
	$(call stamp,$< flow/cpk_bank/clock.tcl $(FLOW_LIB) flow/cpk_bank/setup.tcl $(BANK_CONSTRAINTS),)

$(BANK)/4_clock.odb: $(BANK)/4_clock.stamp
	$(BANK_ENV) $(call layout,flow/cpk_bank/clock.tcl,$(BANK)/logs/4_clock.log)
	@cat $(BANK)/reports/4_clock.summary.rpt

clock-bank: $(BANK)/4_clock.odb

$(BANK)/5_1_grt.stamp: $(BANK)/4_clock.odb FORCE
	$(call stamp,$< flow/cpk_bank/route.tcl $(FLOW_LIB) flow/cpk_bank/setup.tcl $(BANK_CONSTRAINTS),)

$(BANK)/5_1_grt.odb: $(BANK)/5_1_grt.stamp
	$(BANK_ENV) FLOW_STEP=global $(call layout,flow/cpk_bank/route.tcl,$(BANK)/logs/5_1_grt.log)
	@cat $(BANK)/reports/5_1_grt.regions.rpt $(BANK)/reports/5_1_grt.summary.rpt

route-bank-global: $(BANK)/5_1_grt.odb

$(BANK)/final.stamp: $(BANK)/5_1_grt.odb FORCE
	$(call stamp,$< flow/cpk_bank/route.tcl $(FLOW_LIB) flow/cpk_bank/setup.tcl $(BANK_CONSTRAINTS),)

$(BANK)/final/cpk_bank.def: $(BANK)/final.stamp
	$(BANK_ENV) FLOW_STEP=detail $(call layout,flow/cpk_bank/route.tcl,$(BANK)/logs/5_2_route.log)
	@cat $(BANK)/reports/6_final.summary.rpt

route-bank: $(BANK)/final/cpk_bank.def

# The bank's sign-off judges this GDS and the top's merges it, so it is
# written again only when the DEF or the script changes, never for a date.
$(BANK)/gds.stamp: $(BANK)/final/cpk_bank.def FORCE
	$(call stamp,$< scripts/def_to_gds.py $(GDS_LEFS) $(GDS_CELLS),)

$(BANK)/final/cpk_bank.gds: $(BANK)/gds.stamp
	$(call stream_gds,$(BANK)/final/cpk_bank.def,$@,$(BANK)/logs/gds.log)
	@tail -3 $(BANK)/logs/gds.log

gds-bank: $(BANK)/final/cpk_bank.gds

# ----------------------------------------------------------------------
# Bank views for the top
# ----------------------------------------------------------------------

# The abstract once, and a timing view for each corner in a session of
# its own. The SS session also writes the registers' clock arrival, which
# the top's tree is balanced against.
BANK_CORNERS     := ss tt ff
BANK_VIEW_LIBS   := $(foreach corner,$(BANK_CORNERS),$(BANK)/views/cpk_bank_$(corner).lib)
BANK_VIEW_STAMPS := $(foreach corner,$(BANK_CORNERS),$(BANK)/views_$(corner).stamp)

$(BANK)/views_lef.stamp: $(BANK)/final/cpk_bank.def FORCE
	$(call stamp,$< flow/cpk_bank/views.tcl $(FLOW_LIB) flow/cpk_bank/setup.tcl,lef)

# The top's stages read the SS view beside the abstract
$(BANK)/views/cpk_bank.lef: $(BANK)/views_lef.stamp | $(BANK)/views/cpk_bank_ss.lib
	$(BANK_ENV) FLOW_VIEW=lef $(call layout,flow/cpk_bank/views.tcl,$(BANK)/logs/views_lef.log)

$(BANK_VIEW_STAMPS): $(BANK)/views_%.stamp: $(BANK)/final/cpk_bank.def FORCE
	$(call stamp,$< $(BANK)/final/cpk_bank.spef flow/cpk_bank/views.tcl $(FLOW_LIB) \
	  flow/cpk_bank/setup.tcl $(BANK_CONSTRAINTS),$*)

$(BANK_VIEW_LIBS): $(BANK)/views/cpk_bank_%.lib: $(BANK)/views_%.stamp
	$(BANK_ENV) FLOW_SDC=$(SDC_BANK_VIEWS) FLOW_VIEW=$* $(call layout,flow/cpk_bank/views.tcl,$(BANK)/logs/views_$*.log)

# Written in the SS session
$(BANK)/views/cpk_bank_clock.tcl: $(BANK)/views/cpk_bank_ss.lib
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }

$(BANK)/views/cpk_bank.v: $(BANK)/final/cpk_bank.def
	@mkdir -p $(@D)
	cp $(BANK)/final/cpk_bank.v $@

views-bank: $(BANK)/views/cpk_bank.lef $(BANK_VIEW_LIBS) $(BANK)/views/cpk_bank_clock.tcl \
  $(BANK)/views/cpk_bank.v

# ----------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------

$(TOP)/synth.stamp: $(BUILD)/rtl_files.f FORCE
	$(call stamp,$< $$(cat $<) tools/synth.tcl $(TOP_CONSTRAINTS) $(SDC_TOP),$(TOP_SYNTHESIS))

TOP_SYNTHESIS = $(call synthesize,terek_cpk,$(BUILD)/rtl_files.f,$(SDC_TOP),$(TOP)/synth,blackbox=cpk_bank)

$(TOP)/synth/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/logs
	$(TOP_SYNTHESIS) > $(TOP)/logs/synth.log 2>&1 || { tail -40 $(TOP)/logs/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst|total)' $(TOP)/synth/results.rpt

synth-top: $(TOP)/synth/synth.v

# ----------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------

# Steps of the layout tool beyond OpenROAD's command set
LAYOUT_HOOKS ?= tools/layout_hooks.tcl

TOP_ENV = FLOW_OUT=$(TOP) FLOW_SDC=$(SDC_TOP) FLOW_NETLIST=$(TOP)/synth/synth.v \
  FLOW_BANK_LEF=$(BANK)/views/cpk_bank.lef FLOW_BANK_LIB=$(BANK)/views/cpk_bank_ss.lib \
  FLOW_BANK_FAST_LIB=$(BANK)/views/cpk_bank_ff.lib FLOW_BANK_CLOCK=$(BANK)/views/cpk_bank_clock.tcl \
  FLOW_HOOKS=$(LAYOUT_HOOKS)

# Routing and the ECO also time the fast corner, with the banks' fast view
TOP_ROUTE_VIEWS = $(BANK)/views/cpk_bank_ss.lib $(BANK)/views/cpk_bank_ff.lib

$(TOP)/2_1_floorplan.stamp: $(TOP)/synth/synth.v $(BANK)/views/cpk_bank.lef FORCE
	$(call stamp,$< $(BANK)/views/cpk_bank.lef $(BANK)/views/cpk_bank_ss.lib $(FLOW_LIB) \
	  flow/terek_cpk/setup.tcl flow/terek_cpk/floorplan.tcl $(LAYOUT_HOOKS) $(TOP_CONSTRAINTS),)

$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.stamp
	$(TOP_ENV) $(call layout,flow/terek_cpk/floorplan.tcl,$(TOP)/logs/2_1_floorplan.log)

$(TOP)/2_2_pdn.stamp: $(TOP)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/terek_cpk/pdn.tcl $(FLOW_LIB) flow/terek_cpk/setup.tcl $(LAYOUT_HOOKS),)

$(TOP)/2_2_pdn.odb: $(TOP)/2_2_pdn.stamp
	$(TOP_ENV) $(call layout,flow/terek_cpk/pdn.tcl,$(TOP)/logs/2_2_pdn.log)

floorplan-top: $(TOP)/2_2_pdn.odb

# The stages that time the top read the banks' timing view as well
$(TOP)/3_1_global.stamp: $(TOP)/2_2_pdn.odb FORCE
	$(call stamp,$< $(BANK)/views/cpk_bank_ss.lib flow/terek_cpk/place.tcl $(FLOW_LIB) flow/terek_cpk/setup.tcl $(TOP_CONSTRAINTS) $(LAYOUT_HOOKS),)

$(TOP)/3_1_global.odb: $(TOP)/3_1_global.stamp
	$(TOP_ENV) FLOW_STEP=global $(call layout,flow/terek_cpk/place.tcl,$(TOP)/logs/3_1_global.log)
	@cat $(TOP)/reports/3_1_global.summary.rpt

$(TOP)/3_2_place.stamp: $(TOP)/3_1_global.odb FORCE
	$(call stamp,$< $(BANK)/views/cpk_bank_ss.lib flow/terek_cpk/place.tcl $(FLOW_LIB) flow/terek_cpk/setup.tcl $(TOP_CONSTRAINTS) $(LAYOUT_HOOKS),)

$(TOP)/3_2_place.odb: $(TOP)/3_2_place.stamp
	$(TOP_ENV) FLOW_STEP=detail $(call layout,flow/terek_cpk/place.tcl,$(TOP)/logs/3_2_place.log)
	@cat $(TOP)/reports/3_2_place.summary.rpt

place-top: $(TOP)/3_2_place.odb

$(TOP)/4_clock.stamp: $(TOP)/3_2_place.odb $(BANK)/views/cpk_bank_clock.tcl FORCE
	$(call stamp,$< $(BANK)/views/cpk_bank_ss.lib $(BANK)/views/cpk_bank_clock.tcl flow/terek_cpk/clock.tcl $(FLOW_LIB) flow/terek_cpk/setup.tcl $(TOP_CONSTRAINTS) $(LAYOUT_HOOKS),)

$(TOP)/4_clock.odb: $(TOP)/4_clock.stamp
	$(TOP_ENV) $(call layout,flow/terek_cpk/clock.tcl,$(TOP)/logs/4_clock.log)
	@cat $(TOP)/reports/4_clock.summary.rpt

clock-top: $(TOP)/4_clock.odb

$(TOP)/5_1_grt.stamp: $(TOP)/4_clock.odb $(TOP_ROUTE_VIEWS) FORCE
	$(call stamp,$< $(TOP_ROUTE_VIEWS) flow/terek_cpk/route.tcl flow/terek_cpk/corners.tcl $(FLOW_LIB) flow/terek_cpk/setup.tcl $(TOP_CONSTRAINTS) $(LAYOUT_HOOKS),)

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.stamp
	$(TOP_ENV) FLOW_STEP=global $(call layout,flow/terek_cpk/route.tcl,$(TOP)/logs/5_1_grt.log)
	@cat $(TOP)/reports/5_1_grt.spine.rpt $(TOP)/reports/5_1_grt.summary.rpt $(TOP)/reports/5_1_grt.corners.rpt

route-top-global: $(TOP)/5_1_grt.odb

# The routed database stays when the router leaves violations, and the
# route fix stage clears them and extracts the parasitics.
$(TOP)/5_2_route.stamp: $(TOP)/5_1_grt.odb $(TOP_ROUTE_VIEWS) FORCE
	$(call stamp,$< $(TOP_ROUTE_VIEWS) flow/terek_cpk/route.tcl flow/terek_cpk/corners.tcl $(FLOW_LIB) flow/terek_cpk/setup.tcl $(TOP_CONSTRAINTS) $(LAYOUT_HOOKS),)

$(TOP)/5_2_route.odb: $(TOP)/5_2_route.stamp
	$(TOP_ENV) FLOW_STEP=detail $(call layout,flow/terek_cpk/route.tcl,$(TOP)/logs/5_2_route.log)
	@grep -E 'Completing 100%' $(TOP)/logs/5_2_route.log | tail -3

$(TOP)/5_3_fix.stamp: $(TOP)/5_2_route.odb $(TOP_ROUTE_VIEWS) FORCE
	$(call stamp,$< $(TOP)/reports/5_2_route.drc.rpt $(TOP_ROUTE_VIEWS) flow/terek_cpk/fix.tcl flow/terek_cpk/corners.tcl \
	  $(FLOW_LIB) flow/terek_cpk/setup.tcl $(LAYOUT_HOOKS),)

$(TOP)/5_3_fix.spef: $(TOP)/5_3_fix.stamp
	$(TOP_ENV) $(call layout,flow/terek_cpk/fix.tcl,$(TOP)/logs/5_3_fix.log)
	@grep -E '^fix:' $(TOP)/logs/5_3_fix.log

$(TOP)/final.stamp: $(TOP)/5_3_fix.spef $(TOP_ROUTE_VIEWS) FORCE
	$(call stamp,$< $(TOP)/5_3_fix.odb $(TOP_ROUTE_VIEWS) flow/terek_cpk/eco.tcl flow/terek_cpk/corners.tcl \
	  $(LAYOUT_HOOKS) $(FLOW_LIB) flow/terek_cpk/setup.tcl $(TOP_CONSTRAINTS),)

# The last repair runs on the routed database as an ECO, then fill and
# the final views, also when nothing is left to repair
$(TOP)/final/terek_cpk.def: $(TOP)/final.stamp
	$(TOP_ENV) $(call layout,flow/terek_cpk/eco.tcl,$(TOP)/logs/6_eco.log)
	@cat $(TOP)/reports/6_final.summary.rpt $(TOP)/reports/6_final.modes.rpt

route-top: $(TOP)/final/terek_cpk.def

# The banks come from their own GDS, the map SRAMs from their LEF. The
# additions are private, so that a bank GDS made on the way keeps the
# bank's own settings.
$(TOP)/final/terek_cpk.gds: private GDS_LEFS  += $(BANK)/views/cpk_bank.lef
$(TOP)/final/terek_cpk.gds: private GDS_CELLS += $(BANK)/final/cpk_bank.gds
$(TOP)/final/terek_cpk.gds: $(TOP)/final/terek_cpk.def $(BANK)/final/cpk_bank.gds scripts/def_to_gds.py
	$(call stream_gds,$<,$@,$(TOP)/logs/gds.log)
	@tail -3 $(TOP)/logs/gds.log

gds-top: $(TOP)/final/terek_cpk.gds

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# CI: the bank through global placement, with the stage checks, and the
# floorplan check on it
ci-flow: check-floorplan

CHECK_ENV = $(BANK_ENV) FLOW_LEVEL=cpk_bank FLOW_STAGE=3_1_global

check-floorplan: $(BANK)/3_1_global.odb
	$(CHECK_ENV) FLOW_CASE= $(call layout,scripts/check_floorplan.tcl,$(BANK)/logs/check_floorplan.log)
	@grep -E '^FLOORPLAN' $(BANK)/logs/check_floorplan.log

# The same check on a broken copy must fail, on each of the broken items
check-floorplan-bad: $(BANK)/3_1_global.odb
	@if $(CHECK_ENV) FLOW_CASE=tests/cases/floorplan_bad.tcl \
	  $(call layout_status,scripts/check_floorplan.tcl,$(BANK)/logs/check_floorplan_bad.log); then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; \
	fi
	@for topic in macros pins scan; do \
	  grep -q "^FLOORPLAN FAIL $$topic" $(BANK)/logs/check_floorplan_bad.log \
	    || { echo "check_floorplan missed the broken $$topic"; exit 1; }; \
	done
	@grep '^FLOORPLAN FAIL' $(BANK)/logs/check_floorplan_bad.log
	@echo "check_floorplan found every break in the broken copy"

# The top's floorplan, pins, bump places, channels and chains
check-floorplan-top: $(TOP)/3_1_global.odb
	$(TOP_ENV) FLOW_LEVEL=terek_cpk FLOW_STAGE=3_1_global FLOW_CASE= \
	  $(call layout,scripts/check_floorplan.tcl,$(TOP)/logs/check_floorplan.log)
	@grep -E '^FLOORPLAN' $(TOP)/logs/check_floorplan.log

# Feed points for the sign-off command's drop analysis: the bumps of the
# top and, for the bank, the crossings of the top's M7 with its M6 pins.
# Generated into signoff/ and committed; the grid changes only with pdn.tcl.
power-sources: $(TOP)/2_2_pdn.odb $(BANK)/views/cpk_bank.lef scripts/power_sources.py
	python3 scripts/power_sources.py $(TOP)/2_2_pdn.def $(BANK)/views/cpk_bank.lef u_bank1 \
	  signoff/terek_cpk.sources.toml signoff/cpk_bank.sources.toml

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# The routed top from its GDS, with the supply straps on M8 and M9, the
# pad layers and the outline hidden
picture: doc/layout.png

PICTURE_HIDDEN := 80,90,98,100,235

doc/layout.png: $(TOP)/final/terek_cpk.gds scripts/gds_picture.py
	$(call gds_picture,$<,$@,480,640,$(PICTURE_HIDDEN),$(BUILD)/picture.log)

# The placed top and bank side by side, from their placement DEFs
picture-placed: $(BUILD)/layout_placed.png

PICTURE_TOP_DEF  ?= $(TOP)/3_2_place.def
PICTURE_BANK_DEF ?= $(BANK)/3_2_place.def

$(BUILD)/layout_placed.png: export FLOW_TOP      = $(TOP)
$(BUILD)/layout_placed.png: export FLOW_BANK     = $(BANK)
$(BUILD)/layout_placed.png: export FLOW_TOP_DEF  = $(PICTURE_TOP_DEF)
$(BUILD)/layout_placed.png: export FLOW_BANK_DEF = $(PICTURE_BANK_DEF)
$(BUILD)/layout_placed.png: $(PICTURE_TOP_DEF) $(PICTURE_BANK_DEF) scripts/layout_picture.tcl
	$(call picture,scripts/layout_picture.tcl,$(BUILD)/picture.log,$@)

# Overflowed gcell edges of the top's global route
congestion-map: doc/congestion.png

doc/congestion.png: $(TOP)/5_1_grt.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(TOP)/reports/5_1_grt.congestion.rpt $@

# Nets of the top whose wires run far beyond their pins' spread, on the
# routed top or, with DETOUR_STAGE=5_1_grt, on the global routes
DETOUR_STAGE ?= 6_final

route-detours: $(TOP)/$(DETOUR_STAGE).odb scripts/route_detours.tcl
	$(TOP_ENV) FLOW_STAGE=$(DETOUR_STAGE) $(call layout,scripts/route_detours.tcl,$(TOP)/logs/detours_$(DETOUR_STAGE).log)
	@tail -n 24 $(TOP)/reports/$(DETOUR_STAGE).detours.rpt

clean-flow:
	rm -rf $(BUILD)

FORCE:
