# DEFINES
# The Makefile gives the design's defines as NAME=VALUE words in RTL_DEFINES.
# The simulator, the lint and Verilator take each as -D; tools/synth.tcl and
# tools/equiv.tcl read the same words from the environment.
DEFINE_FLAGS = $(addprefix -D,$(RTL_DEFINES))
VERILATOR_DEFINES = $(DEFINE_FLAGS)

# SYNTHESIS
# tools/synth.tcl reads SYNTH_DIR, SYNTH_NETLIST, RTL_FILES, RTL_DEFINES,
# SDC_FUNC and THREADS, and SYNTH_TOP and SYNTH_BOXES where a module is
# synthesized on its own.
SYNTHESIZE = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# A stage script runs in a fresh session and leaves its checkpoint in build/.
# Options that only this router knows go into tools/hooks/STAGE.tcl, which the
# stage sources where it names the hook.
RUN_LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
export LAYOUT_HOOKS := tools/hooks

# SIMULATION
# Compiles and runs at once; the words after it are sources, the top and plusargs.
SIMULATE = poppy sim --threads $(THREADS) --build-threads $(THREADS) --cache $(BUILD)/sim/cache --timescale 1ns/1ps $(DEFINE_FLAGS)

# LINT
LINT_RTL = gatesyn lint --rules chip $(DEFINE_FLAGS) $(foreach model,$(SIM_MODELS),--ours $(model))

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs in in/. tools/equiv.tcl writes the
# reference from the RTL and the job from tools/equiv_job.yaml.
EQUIV_DIR = $(BUILD)/equiv

# The netlist $(1) against the RTL, or against the RTL files $(2) with the
# synthesis folder $(3), in the folder $(4) (the ECO's patched copy).
define check_equivalence
	@echo "equivalence: $(1) against the RTL$(if $(2), of $(firstword $(dir $(2))))"
	@rm -rf $(or $(4),$(EQUIV_DIR))
	@mkdir -p $(or $(4),$(EQUIV_DIR))/in
	@python3 scripts/drop_outputs.py $(1) $(or $(4),$(EQUIV_DIR))/in/net.v --top $(TOP) --port scan_out
	@cp -r $(or $(3),$(SYNTH_DIR))/stages $(or $(4),$(EQUIV_DIR))/in/stages
	@EQUIV_DIR=$(or $(4),$(EQUIV_DIR)) RTL_FILES="$(or $(2),$(RTL_FILES))" RTL_DEFINES="$(RTL_DEFINES)" CLOCKS="$(CLOCKS)" THREADS=$(THREADS) \
	  gatesyn tools/equiv.tcl > $(or $(4),$(EQUIV_DIR))/reference.log 2>&1
	@cd "$$(realpath $(or $(4),$(EQUIV_DIR)))"; status=0; \
	  eqcheck --config job.yaml > verdict.log 2>&1 || status=$$?; \
	  grep -h "Verdict" verdict.log || true; exit $$status
endef

# The synthesized netlist against the RTL files $(2) of an earlier release. A
# register that the new RTL clocks through a gate is compared as one with an
# enable.
define check_release_equivalence
	@echo "equivalence: $(1) against the RTL in $(firstword $(dir $(2)))"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@python3 scripts/drop_outputs.py $(1) $(EQUIV_DIR)/in/net.v --top $(TOP) --port scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@EQUIV_DIR=$(EQUIV_DIR) RTL_FILES="$(2)" RTL_DEFINES="$(RTL_DEFINES)" CLOCKS="$(CLOCKS)" THREADS=$(THREADS) \
	  gatesyn tools/equiv.tcl > $(EQUIV_DIR)/reference.log 2>&1
	@sed -i 's/^control_rule: off$$/control_rule: off\nclock_gates: as_enables/' $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))"; status=0; \
	  eqcheck --config job.yaml > verdict.log 2>&1 || status=$$?; \
	  grep -h "Verdict" verdict.log || true; exit $$status
endef

# Each module of $(1) synthesized on its own and compared with the release's
# RTL files $(2) at the same top, the modules of $(3) kept as boxes on both
# sides. The test inputs $(4) are held at 0 where the release module has them
# and tied low on copies of the netlist and its stages where it has not; the
# checker drops a stage whose ports differ from the reference's. The modules
# of $(5) are compared from two cycles of their reset rst on.
RELEASE_UNITS_DIR = $(BUILD)/release_units

define check_release_units
	@failed=0; \
	for unit in $(1); do \
	  dir=$(RELEASE_UNITS_DIR)/$$unit; \
	  rm -rf $$dir && mkdir -p $$dir/equiv/in; \
	  start=$$(date +%s); \
	  status=0; \
	  log=; \
	  SYNTH_TOP=$$unit SYNTH_BOXES="$(3)" SYNTH_DIR=$$dir/synth SYNTH_NETLIST=$$dir/synth/net.v \
	    RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SDC_FUNC= THREADS=$(THREADS) $(SYNTHESIZE) > $$dir/synth.log 2>&1 || status=$$?; \
	  synthesized=$$(date +%s); \
	  if [ $$status -ne 0 ]; then \
	    verdict="synthesis failed"; \
	    log=$$dir/synth.log; \
	  elif ! { EQUIV_DIR=$$dir/equiv EQUIV_TOP=$$unit EQUIV_BOXES="$(3)" EQUIV_HELD="$(4)" RTL_FILES="$(2)" RTL_DEFINES="$(RTL_DEFINES)" CLOCKS= \
	      THREADS=$(THREADS) gatesyn tools/equiv.tcl > $$dir/equiv/reference.log 2>&1 \
	    && cp -r $$dir/synth/stages $$dir/equiv/in/stages \
	    && python3 scripts/tie_inputs.py $$dir/synth/net.v --out $$dir/equiv/in --top $$unit \
	      --reference $$dir/equiv/in/ref.v $(addprefix --port ,$(4)) > $$dir/equiv/tied.log 2>&1 \
	    && python3 scripts/tie_inputs.py $$dir/synth/stages/*.v --out $$dir/equiv/in/stages --top $$unit \
	      --reference $$dir/equiv/in/ref.v $(addprefix --port ,$(4)) >> $$dir/equiv/tied.log 2>&1; }; then \
	    status=1; \
	    verdict="no comparison"; \
	    log=$$dir/equiv; \
	  else \
	    sed -i 's/^control_rule: off$$/control_rule: off\nclock_gates: as_enables/' $$dir/equiv/job.yaml; \
	    case " $(5) " in *" $$unit "*) printf 'reset: {rst: 1}\nreset_cycles: 2\n' >> $$dir/equiv/job.yaml;; esac; \
	    (cd "$$(realpath $$dir/equiv)" && eqcheck --config job.yaml > verdict.log 2>&1) || status=$$?; \
	    verdict=$$(sed -n 's/.*Verdict: \([^:]*\).*/\1/p' $$dir/equiv/verdict.log); \
	    verdict="$${verdict:-no verdict (exit $$status)}"; \
	    if [ $$status -ne 0 ]; then log=$$dir/equiv/verdict.log; fi; \
	  fi; \
	  end=$$(date +%s); \
	  echo "release unit $$unit: $$verdict; synthesis $$((synthesized - start)) s, check $$((end - synthesized)) s$${log:+; see $$log}"; \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
endef

# ECO MAPPING
# tools/map_patch.tcl maps the patch module onto the masters that follow
# its two file words; eco_patch.py adds all three.
MAP_PATCH = gatesyn tools/map_patch.tcl
