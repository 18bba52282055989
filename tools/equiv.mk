# ----------------------------------------------------------------------
# equiv.mk
# Bank netlist against its RTL with eqcheck
# ----------------------------------------------------------------------

EQUIV_TOP      := cpk_bank
EQUIV_NETLIST  ?= $(BANK)/3_1_global.v
EQUIV_STAGES   ?= $(BANK)/synth/stages
EQUIV_DIR      ?= build/ci/equiv
EQUIV_THREADS  ?= $(THREADS)
EQUIV_WALL_S   ?= 1800

# The chains drive scan_out only in the stitched netlist, and scan_en
# held low keeps every scan flop on its functional input.
EQUIV_CLOCKS    := clk_core
EQUIV_CONSTANTS := scan_en 0
EQUIV_REMOVED   := scan_out

.PHONY: equiv-bank

# ----------------------------------------------------------------------
# Reference, job and proof
# ----------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its
# own folder, so it runs in the resolved folder with its inputs in in/.
equiv-bank:
	$(MAKE) --no-print-directory $(BANK)/3_1_global.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) --findings $(EQUIV_DIR)/in/findings.txt \
	  -o $(EQUIV_DIR)/in/ref.v $$(cat $(BUILD)/rtl_files.f) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { grep -v SV-003 $(EQUIV_DIR)/ref.log | tail -20; exit 1; }
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	tclsh tools/equiv_job.tcl dir=$(EQUIV_DIR) top=$(EQUIV_TOP) netlist=$(EQUIV_NETLIST) \
	  findings=$(EQUIV_DIR)/in/findings.txt \
	  "libs=$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" "clocks=$(EQUIV_CLOCKS)" \
	  "constants=$(EQUIV_CONSTANTS)" "removed=$(EQUIV_REMOVED)" hints=in/stages \
	  wall=$(EQUIV_WALL_S) threads=$(EQUIV_THREADS)
	(cd "$$(cd $(EQUIV_DIR) && pwd -P)" && eqcheck --config job.yaml > run.log 2>&1); \
	  status=$$?; grep -h 'Verdict' $(EQUIV_DIR)/run.log | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then tail -20 $(EQUIV_DIR)/run.log; exit 1; fi
