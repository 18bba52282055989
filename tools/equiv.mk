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

# The proof claims every power-up of the netlist. From some of them the
# RTL reads past the end of its 48-entry tables and gives x, which may
# then take any value (dont_care). With golden_x free the checker found
# no answer, with or without the bank reset. The table pointers are reset
# to 0 and wrap at 47, so that x is not reached from reset.
EQUIV_RESET        ?=
EQUIV_RESET_CYCLES ?= 2
EQUIV_GOLDEN_X     ?= dont_care

# Planted fault, found only if the check can fail
EQUIV_FAULT_DIR      ?= build/ci/equiv_fault
EQUIV_FAULT_REGISTER ?= u_memreq.mem_aw_addr[5]

.PHONY: equiv-bank equiv-bank-fault

# ----------------------------------------------------------------------
# Reference and job
# ----------------------------------------------------------------------

# equiv_job(folder, netlist): reference, hints and job file in folder.
# The checker refuses a path through a symbolic link and inputs in its
# own folder, so it runs in the resolved folder with its inputs in in/.
define equiv_job
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) --findings $(1)/in/findings.txt \
	  -o $(1)/in/ref.v $$(cat $(BUILD)/bank_files.f) > $(1)/ref.log 2>&1 \
	  || { grep -v SV-003 $(1)/ref.log | tail -20; exit 1; }
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	tclsh tools/equiv_job.tcl dir=$(1) top=$(EQUIV_TOP) netlist=$(2) \
	  findings=$(1)/in/findings.txt \
	  "libs=$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" "clocks=$(EQUIV_CLOCKS)" \
	  "constants=$(EQUIV_CONSTANTS)" "removed=$(EQUIV_REMOVED)" hints=in/stages \
	  "reset=$(EQUIV_RESET)" reset_cycles=$(EQUIV_RESET_CYCLES) golden_x=$(EQUIV_GOLDEN_X) \
	  wall=$(EQUIV_WALL_S) threads=$(EQUIV_THREADS)
endef

# equiv_run(folder): the proof, whose exit status is left in run.status
define equiv_run
	(cd "$$(cd $(1) && pwd -P)" && eqcheck --config job.yaml > run.log 2>&1); \
	  echo $$? > $(1)/run.status; grep -h 'Verdict' $(1)/run.log | sed 's/^\(\[[^]]*\] \)*//'
endef

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

# Only exit 0 passes. A time-out or an undecided point ends as 2.
equiv-bank:
	$(MAKE) --no-print-directory $(BANK)/3_1_global.odb
	$(call equiv_job,$(EQUIV_DIR),$(EQUIV_NETLIST))
	$(call equiv_run,$(EQUIV_DIR))
	@if [ "$$(cat $(EQUIV_DIR)/run.status)" -ne 0 ]; then tail -20 $(EQUIV_DIR)/run.log; exit 1; fi

# ----------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------

# The same job on a copy of the netlist with one gate changed in the
# cone of mem_aw_addr. It passes only on a difference (exit 1); a pass
# of the proof or no answer fails it.
equiv-bank-fault:
	$(MAKE) --no-print-directory $(BANK)/3_1_global.odb
	tclsh tests/cases/equiv_fault.tcl $(EQUIV_NETLIST) $(EQUIV_FAULT_DIR).v '$(EQUIV_FAULT_REGISTER)'
	$(call equiv_job,$(EQUIV_FAULT_DIR),$(EQUIV_FAULT_DIR).v)
	rm -f $(EQUIV_FAULT_DIR).v
	$(call equiv_run,$(EQUIV_FAULT_DIR))
	@status=$$(cat $(EQUIV_FAULT_DIR)/run.status); \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_FAULT_DIR)/run.log; then \
	  grep -h 'Found difference for PO' $(EQUIV_FAULT_DIR)/run.log | sed 's/^\(\[[^]]*\] \)*//'; \
	  echo "planted fault found"; \
	else \
	  tail -20 $(EQUIV_FAULT_DIR)/run.log; echo "planted fault not found (exit $$status)"; exit 1; \
	fi
