# SYNTHESIS
# tools/synth.tcl reads SYNTH_DIR, SYNTH_NETLIST, RTL_FILES, SDC_FUNC and THREADS.
SYNTHESIZE = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# A stage script runs in a fresh session and leaves its checkpoint in build/.
# Options that only this router knows go into tools/hooks/STAGE.tcl, which the
# stage sources where it names the hook.
RUN_LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
export LAYOUT_HOOKS := tools/hooks

# SIMULATION
# Compiles and runs at once; the words after it are sources, the top and plusargs.
SIMULATE = poppy sim --threads $(THREADS) --build-threads $(THREADS) --cache $(BUILD)/sim/cache --timescale 1ns/1ps

# LINT
LINT_RTL = gatesyn lint --rules chip $(foreach model,$(SIM_MODELS),--ours $(model))

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs in in/. tools/equiv.tcl writes the
# reference from the RTL and the job from tools/equiv_job.yaml.
EQUIV_DIR = $(BUILD)/equiv

define check_equivalence
	@echo "equivalence: $(1) against the RTL"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@python3 scripts/drop_outputs.py $(1) $(EQUIV_DIR)/in/net.v --top $(TOP) --port scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@EQUIV_DIR=$(EQUIV_DIR) RTL_FILES="$(RTL_FILES)" CLOCKS="$(CLOCKS)" THREADS=$(THREADS) \
	  gatesyn tools/equiv.tcl > $(EQUIV_DIR)/reference.log 2>&1
	@cd "$$(realpath $(EQUIV_DIR))"; status=0; \
	  eqcheck --config job.yaml > verdict.log 2>&1 || status=$$?; \
	  grep -h "Verdict" verdict.log || true; exit $$status
endef

# The synthesized netlist against the RTL of an earlier release (the files in
# $(2)). A register that the new RTL clocks through a gate is compared as one
# with an enable.
define check_release_equivalence
	@echo "equivalence: $(1) against the RTL in $(2)"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@python3 scripts/drop_outputs.py $(1) $(EQUIV_DIR)/in/net.v --top $(TOP) --port scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@EQUIV_DIR=$(EQUIV_DIR) RTL_FILES="$(addprefix $(2)/,$(RTL_FILES))" CLOCKS="$(CLOCKS)" THREADS=$(THREADS) \
	  gatesyn tools/equiv.tcl > $(EQUIV_DIR)/reference.log 2>&1
	@sed -i 's/^control_rule: off$$/control_rule: off\nclock_gates: as_enables/' $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))"; status=0; \
	  eqcheck --config job.yaml > verdict.log 2>&1 || status=$$?; \
	  grep -h "Verdict" verdict.log || true; exit $$status
endef
