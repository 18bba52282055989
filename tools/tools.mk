# ----------------------------------------------------------------------
# tools.mk
# Command lines of the synthesis, layout and picture tools
# ----------------------------------------------------------------------

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Slow-corner Liberty of the three flavours in use, macros' views last
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
SYNTH_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

# synthesize(top, file list, sdc, output folder, extra key=value words)
synthesize = gatesyn tools/synth.tcl top=$(1) files=$(2) sdc=$(3) out=$(4) \
  threads=$(THREADS) "libs=$(strip $(SYNTH_LIBS))" "macro_libs=$(SYNTH_MACRO_LIBS)" \
  "lef=$(SYNTH_LEFS)" rc=$(PLATFORM_DIR)/setRC.tcl $(5)

SYNTH_VERSION := gatesyn --version

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# layout(script, log): one session of the layout tool on a flow script,
# which stops the build on failure; layout_status only returns it
layout_status = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_THREADS=$(THREADS) \
  laypnr -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null 2>&1
layout = $(layout_status) || { tail -40 $(2); exit 1; }

LAYOUT_VERSION := laypnr -version

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# stream_gds(def, gds, log): KLayout's LEF/DEF reader, with the kit's
# cell layouts in place of their LEF views
GDS_LEFS  := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x32.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream_gds = klayout -zz -rd def_file=$(1) -rd gds_file=$(2) \
  -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  "-rd" "lef_files=$(GDS_LEFS)" "-rd" "cell_gds_files=$(GDS_CELLS)" \
  -r scripts/def_to_gds.py > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# picture(script, log, png): the open layout tool, which draws off
# screen, writes one picture a level, and the two are set side by side
picture_level = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_PICTURE_LEVEL=$(3) FLOW_PICTURE=$(4) \
  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
  || { tail -40 $(2); exit 1; }
picture = $(call picture_level,$(1),$(basename $(2))_top.log,top,$(basename $(3))_top.png) && \
  $(call picture_level,$(1),$(basename $(2))_bank.log,bank,$(basename $(3))_bank.png) && \
  convert $(basename $(3))_top.png $(basename $(3))_bank.png -background white \
    -gravity north +append -colors 32 PNG8:$(3)

# gds_picture(gds, png, width, height, hidden layers, log): KLayout's
# layout view of a GDS, drawn off screen
gds_picture = klayout -zz -rd gds=$(1) -rd png=$(2) -rd width=$(3) -rd height=$(4) \
  -rd hidden=$(5) -r scripts/gds_picture.py > $(6) 2>&1 || { tail -20 $(6); exit 1; }

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# bench_simulate(files, top, plusargs, log): one four-state run of a
# testbench, compiled and run at once
bench_simulate = poppy sim $(1) --top $(2) --timescale 1ns/1ps $(3) > $(4) 2>&1
