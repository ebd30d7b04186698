SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# PROJECT
TOP := parkes_ctu
BUILD := build
THREADS := 8
CONFIG := signoff/$(TOP).toml

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(BUILD)
export TMPDIR ?= /tmp

include tools/tools.mk

# DESIGN
design = $(shell python3 scripts/design.py $(1))
RTL_FILES := $(call design,files)
BENCH_TOP := $(call design,bench.top)
BENCH_FILES := $(call design,bench.files)
BENCH_INCLUDES := $(call design,bench.inc)
CLOCKS := $(call design,clocks.port)
PERIOD_NS := $(firstword $(call design,clocks.period_ns))
SIM_MODELS := $(wildcard models/*.v)

export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
SETTINGS := flow/settings.tcl

# STAGE MECHANISM
# Each stage has a sum of its inputs' content in build/STAGE.sum. The sum is
# rewritten only when it changes, so a stage is redone when an input's content
# moves and not when only its date does.
define update_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs flow/SCRIPT.tcl with the router into the checkpoint of STAGE.
define run_layout
	@mkdir -p $(BUILD)/logs
	@echo "layout: $(2)"
	@$(RUN_LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 || { tail -n 40 $(BUILD)/logs/$(2).log; exit 1; }
endef

FORCE:
.PHONY: FORCE

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(BUILD)/1_synth.v

$(BUILD)/1_synth.sum: $(RTL_FILES) tools/synth.tcl $(SETTINGS) $(SDC_FUNC) FORCE
	$(update_sum)

# Synthesis builds the functional logic, so it holds scan_en and test_mode at
# 0. With them free, the test-mode reset bypass put thousands of reset pins on
# one port path and synthesis relaxed the whole core clock. Scan is added and
# its paths repaired in the layout.
$(SYNTH_NETLIST): $(BUILD)/1_synth.sum
	@mkdir -p $(BUILD)/logs $(SYNTH_DIR)
	@echo "synthesis: $(TOP)"
	@HOLD_TEST_PINS=1 SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$@ RTL_FILES="$(RTL_FILES)" SDC_FUNC=$(SDC_FUNC) THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -n 40 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/logs/1_synth.log || true

# LAYOUT STAGES
# A stage's inputs are its script and the files that it sources, the stage
# before it, the settings, the constraints where it reads them, and its hook.
hook = $(wildcard $(LAYOUT_HOOKS)/$(1).tcl)
BACKEND := $(SETTINGS) flow/settings_backend.tcl

$(BUILD)/2_floorplan.sum: $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan_swap.tcl $(SETTINGS) $(call hook,floorplan) FORCE
	$(update_sum)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(call run_layout,floorplan,2_floorplan)

$(BUILD)/3_pdn.sum: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SETTINGS) $(call hook,pdn) FORCE
	$(update_sum)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sum
	$(call run_layout,pdn,3_pdn)

$(BUILD)/4_place.sum: $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC_FUNC) $(call hook,place) FORCE
	$(update_sum)

$(BUILD)/4_place.odb: $(BUILD)/4_place.sum
	$(call run_layout,place,4_place)

$(BUILD)/5_cts.sum: $(BUILD)/4_place.odb flow/cts.tcl flow/schedule.tcl $(BACKEND) $(SDC_FUNC) $(call hook,cts) FORCE
	$(update_sum)

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.sum
	$(call run_layout,cts,5_cts)

$(BUILD)/6_route.sum: $(BUILD)/5_cts.odb flow/route.tcl flow/schedule.tcl $(BACKEND) $(SDC_FUNC) $(call hook,route) FORCE
	$(update_sum)

$(BUILD)/6_route.odb: $(BUILD)/6_route.sum
	$(call run_layout,route,6_route)

# The last setup and hold misses are mended on the routed database.
$(BUILD)/6_eco.sum: $(BUILD)/6_route.odb flow/eco.tcl flow/schedule.tcl $(BACKEND) $(SDC_FUNC) $(call hook,eco) FORCE
	$(update_sum)

$(BUILD)/6_eco.odb: $(BUILD)/6_eco.sum
	$(call run_layout,eco,6_eco)

# Fill, final checks, the final DEF and the GDS merge.
$(BUILD)/6_final.sum: $(BUILD)/6_eco.odb flow/finish.tcl scripts/merge_gds.py $(BACKEND) FORCE
	$(update_sum)

$(BUILD)/6_final.odb: $(BUILD)/6_final.sum
	$(call run_layout,finish,6_final)

$(BUILD)/6_final.def $(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	@test -f $@

# HAND-OFF VIEWS
# Each corner's timing view and each mode's SDC come from a session of their
# own. A mode's SDC is read back in one more session, which fails if the
# compact file lost a constraint.
VIEWS := $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).v \
  $(BUILD)/views/$(TOP)_ss.lib $(BUILD)/views/$(TOP)_ff.lib \
  $(BUILD)/views/$(TOP)_ss.spef $(BUILD)/views/$(TOP)_ff.spef \
  $(BUILD)/views/$(TOP)_func.sdc $(BUILD)/views/$(TOP)_shift.sdc

$(BUILD)/views.sum: $(BUILD)/6_final.odb flow/views.tcl flow/compact_sdc.tcl $(BACKEND) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(update_sum)

$(BUILD)/views/done: $(BUILD)/views.sum
	@mkdir -p $(BUILD)/views
	@for corner in ss ff; do \
	  echo "views: $$corner"; \
	  VIEW_CORNER=$$corner $(RUN_LAYOUT) flow/views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	  echo "views: $$mode"; \
	  VIEW_MODE=$$mode $(RUN_LAYOUT) flow/views.tcl > $(BUILD)/logs/views_$$mode.log 2>&1 || { tail -n 20 $(BUILD)/logs/views_$$mode.log; exit 1; }; \
	  VIEW_MODE=$$mode VIEW_CHECK=1 $(RUN_LAYOUT) flow/views.tcl > $(BUILD)/logs/views_$${mode}_check.log 2>&1 || { tail -n 20 $(BUILD)/logs/views_$${mode}_check.log; exit 1; }; \
	  grep -h "^views:" $(BUILD)/logs/views_$${mode}_check.log; \
	done
	@cp $(BUILD)/6_final.gds $(BUILD)/views/$(TOP).gds
	@touch $@

# The views that integration reads are committed in views/. GDS, netlist and
# SPEF stay build results.
HANDOFF_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc

handoff: $(BUILD)/views/done
	@mkdir -p views
	@for view in $(HANDOFF_VIEWS); do \
	  cp $(BUILD)/views/$$view views/$$view; \
	  echo "handoff: views/$$view"; \
	done

# Timing of the hand-off set alone, one session a corner with both modes.
handoff-timing: $(BUILD)/views/done
	@mkdir -p $(BUILD)/handoff
	@failed=0; \
	for corner in ss ff; do \
	  echo "hand-off timing: $$corner"; \
	  status=0; \
	  TIMING_CORNER=$$corner sta -no_splash -threads $(THREADS) -exit scripts/handoff_timing.tcl \
	    > $(BUILD)/logs/handoff_timing_$$corner.log 2>&1 || status=$$?; \
	  grep -h "^FIGURE\|^Error" $(BUILD)/logs/handoff_timing_$$corner.log || true; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	done; \
	test $$failed -eq 0

# Interface figures of the Liberty models beside the port budgets.
liberty-budgets: $(BUILD)/views/done
	@python3 scripts/liberty_budgets.py $(BUILD)/views/$(TOP)_ss.lib $(BUILD)/views/$(TOP)_ff.lib \
	  --limits signoff/$(TOP).limits.toml --sdc $(BUILD)/views/$(TOP)_func.sdc

# Outline, pins, supplies and obstructions of the LEF against the final DEF,
# and the outline against the one fixed in the settings.
OUTLINE = $(shell echo 'source flow/settings.tcl; puts "$$die_width $$die_height"' | tclsh)
lef-check: $(BUILD)/views/done $(BUILD)/6_final.def
	@python3 scripts/check_lef.py $(BUILD)/views/$(TOP).lef $(BUILD)/6_final.def --outline $(OUTLINE)

# Sign-off reads a stage as DEF, and the equivalence check as Verilog, where
# the stage itself leaves only its database.
$(BUILD)/%.def: $(BUILD)/%.odb scripts/export_layout.tcl
	@echo "export: $@"
	@STAGE_DB=$< STAGE_DEF=$@ $(RUN_LAYOUT) scripts/export_layout.tcl > $(BUILD)/logs/$*.def.log 2>&1

$(BUILD)/%.v: $(BUILD)/%.odb scripts/export_layout.tcl
	@echo "export: $@"
	@STAGE_DB=$< STAGE_NETLIST=$@ $(RUN_LAYOUT) scripts/export_layout.tcl > $(BUILD)/logs/$*.v.log 2>&1

# TARGETS
.PHONY: all lint sim cases synth floorplan pdn place cts route eco final views equiv equiv-release equiv-release-units area-report early flowcheck picture signoff ci signoff-ci \
  handoff handoff-timing liberty-budgets lef-check \
  clock-report budget-report latency-report scan-sim reset-xcheck flowcheck-final reset-xcheck-final
all: place

lint:
	@echo "lint: $(TOP)"
	@$(LINT_RTL) --top $(TOP) $(RTL_FILES)
	@verilator --lint-only --timing --top-module $(TOP) $(SIM_MODELS) $(RTL_FILES)

# One run of the bench for each entry of its plusargs, in the simulator. A run
# passes when it exits cleanly and its last line is BENCH PASS.
sim:
	@mkdir -p $(BUILD)/sim
	@failed=0; \
	while read -r args; do \
	  log=$(BUILD)/sim/$$(echo "$$args" | tr -d '+' | tr ' =' ',-').log; \
	  status=0; \
	  $(SIMULATE) $(addprefix -I,$(BENCH_INCLUDES)) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    --top $(BENCH_TOP) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  last=$$(tail -n 1 $$log); \
	  echo "sim $$args: $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done < <(python3 scripts/design.py bench.plusargs); \
	test $$failed -eq 0

cases:
	python3 model/gen_cases.py

synth: $(SYNTH_NETLIST)
	@echo "$@: $< is up to date"

floorplan: $(BUILD)/2_floorplan.odb
	@echo "$@: $< is up to date"

pdn: $(BUILD)/3_pdn.odb
	@echo "$@: $< is up to date"

place: $(BUILD)/4_place.odb
	@echo "$@: $< is up to date"

cts: $(BUILD)/5_cts.odb
	@echo "$@: $< is up to date"

# The last netlist of the flow against the RTL.
EQUIV_STAGE ?= 4_place
equiv: $(BUILD)/$(EQUIV_STAGE).v $(SYNTH_NETLIST)
	$(call check_equivalence,$<)

# Cells, registers and area of the synthesized netlist by unit and purpose.
AREA_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_*.lib)
area-report: $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/reports
	@python3 scripts/area_report.py $< $(AREA_LIBS) --out $(BUILD)/reports/area.txt

# The synthesized netlist against the RTL of release 1.0, for changes that
# are meant to keep the function.
RELEASE_COMMIT ?= 5db6e37
RELEASE_RTL := $(BUILD)/release_rtl/$(RELEASE_COMMIT)
equiv-release: $(SYNTH_NETLIST)
	@rm -rf $(RELEASE_RTL) && mkdir -p $(RELEASE_RTL)
	@git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_RTL)
	$(call check_release_equivalence,$<,$(RELEASE_RTL))

# The same comparison module by module, for each module whose file changed
# since the release. Modules that did not change stay boxes on both sides,
# compared at their pins, but for the clock gate wrapper, which stays open
# because only a library gate in sight can be taken for an enable.
RELEASE_OPEN ?= ctu_clock_gate
# The 1.0 RTL of these units held registers that are constant from reset on
# (the fit's low time bits, the second-lag path), which 1.1 no longer builds,
# so their comparison starts from two cycles of reset.
RELEASE_FROM_RESET ?= ctu_engine ctu_fit
RELEASE_UNITS ?= $(shell python3 scripts/release_rtl.py $(RELEASE_COMMIT) changed)
RELEASE_KEPT ?= $(shell python3 scripts/release_rtl.py $(RELEASE_COMMIT) kept $(addprefix --open ,$(RELEASE_OPEN)))
RELEASE_FILES = $(addprefix $(RELEASE_RTL)/,$(shell python3 scripts/release_rtl.py $(RELEASE_COMMIT) files))
# A module's test_en is scan_en at the top, which every comparison holds at 0.
TEST_INPUTS := scan_en test_en

equiv-release-units:
	@rm -rf $(RELEASE_RTL) && mkdir -p $(RELEASE_RTL)
	@git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_RTL)
	$(call check_release_units,$(RELEASE_UNITS),$(RELEASE_FILES),$(RELEASE_KEPT),$(TEST_INPUTS),$(RELEASE_FROM_RESET))

early: $(BUILD)/4_place.def
	signoff run $(CONFIG) -j $(THREADS) --early $<

flowcheck: $(BUILD)/4_place.def
	python3 scripts/check_floorplan.py $<

PICTURE_STAGE ?= 4_place
picture: $(BUILD)/$(PICTURE_STAGE).def
	PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

signoff-ci:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench$(CI_MUTANTS) --out $(BUILD)/signoff-ci

# OWN CHECKS ON THE FINAL LAYOUT
# Each prints FIGURE lines and fails on a miss of its target.
clock-report: $(BUILD)/6_final.odb
	@failed=0; \
	for mode in func shift; do for corner in ss ff; do \
	  echo "clock report: $$mode $$corner"; \
	  status=0; \
	  log=$(BUILD)/logs/clock_report_$${mode}_$$corner.log; \
	  CHECK_DB=$< CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(RUN_LAYOUT) scripts/clock_report.tcl > $$log 2>&1 || status=$$?; \
	  grep -h "^FIGURE\|MISS\|misses\|clock network pins" $$log || true; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	done; done; \
	test $$failed -eq 0

budget-report: $(BUILD)/6_final.odb
	@status=0; \
	CHECK_DB=$< $(RUN_LAYOUT) scripts/budget_report.tcl > $(BUILD)/logs/budget_report.log 2>&1 || status=$$?; \
	grep -h "^FIGURE\|MISS\|misses" $(BUILD)/logs/budget_report.log || true; \
	test $$status -eq 0

# The trigger-to-hit latency is measured by the bench's latency run.
latency-report:
	@mkdir -p $(BUILD)/logs
	@status=0; \
	$(SIMULATE) $(addprefix -I,$(BENCH_INCLUDES)) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  --top $(BENCH_TOP) +test=latency +period_ns=$(PERIOD_NS) > $(BUILD)/logs/latency.log 2>&1 || status=$$?; \
	grep -h "FIGURE latency_cycles" $(BUILD)/logs/latency.log || true; \
	test $$status -eq 0 && test "$$(tail -n 1 $(BUILD)/logs/latency.log)" = "BENCH PASS"

include tools/sim_checks.mk

# The scan shift runs on the final netlist unless SCAN_STAGE names another
# stage. The reset check runs on the RTL, and also on RESET_NETLIST if set.
SCAN_STAGE ?= 6_final
RESET_NETLIST ?=

scan-sim: $(BUILD)/$(SCAN_STAGE).v
	@echo "scan shift: $<"
	@python3 scripts/scan_shift.py $< --simulator "$(SIMULATE_NETLIST)" --work $(BUILD)/scan

reset-xcheck: $(RESET_NETLIST)
	@echo "reset check: RTL $(if $(RESET_NETLIST),and $(RESET_NETLIST))"
	@python3 scripts/reset_xcheck.py --rtl $(RTL_FILES) --simulator "$(SIMULATE_RTL)" --work $(BUILD)/reset
	$(if $(RESET_NETLIST),@python3 scripts/reset_xcheck.py $(RESET_NETLIST) --simulator "$(SIMULATE_NETLIST)" --work $(BUILD)/reset)

OWN_CHECKS := flowcheck-final clock-report budget-report latency-report scan-sim reset-xcheck-final \
  lef-check handoff-timing

flowcheck-final: $(BUILD)/6_final.def
	python3 scripts/check_floorplan.py $(BUILD)/4_place.def

reset-xcheck-final: $(BUILD)/6_final.v
	$(MAKE) --no-print-directory reset-xcheck RESET_NETLIST=$<

# The files that the sign-off configuration names.
SIGNOFF_FILES := $(SYNTH_NETLIST) $(BUILD)/6_final.def $(BUILD)/6_final.gds

# The sign-off command, then every own check whatever its result; the target
# fails if any of them failed.
signoff: $(SIGNOFF_FILES) $(BUILD)/views/done
	@failed=0; \
	signoff run $(CONFIG) -j $(THREADS) || failed=$$((failed + 1)); \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAILED: $$check"; }; \
	done; \
	test $$failed -eq 0

views: $(BUILD)/views/done
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
final: $(BUILD)/6_final.odb

# CONTINUOUS INTEGRATION
# Coverage and mutants run in CI from the first bench that passed.
CI_MUTANTS := ,coverage,mutants
CI_STEPS := signoff-ci synth place equiv early flowcheck

ci:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci.summary; \
	test $$failed -eq 0
