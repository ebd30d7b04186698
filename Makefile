SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# PROJECT
TOP := parkes_ctu
THREADS := 8

# VARIANTS
# VARIANT names a derivative that is built from the same RTL with its own
# design description, sign-off configuration, flow settings and build
# folder. Empty is the 8-lane unit.
VARIANT ?=
export FLOW_VARIANT := $(VARIANT)
ifeq ($(VARIANT),)
BUILD := build
VIEW_NAME := $(TOP)

# SPEED GRADES
# The layout is built for 1.2 GHz on clk_core and signed off at 1.2 and at
# 1.0 GHz. GRADE picks the sign-off configuration, the design description
# with its bench period, the core period of the constraints for the checks
# and the names of the grade's hand-off constraints.
GRADES := 1200 1000
GRADE ?= 1200
LAYOUT_PERIOD := 833.3
VIEW_GRADES := _1200:833.3 :1000
ifeq ($(GRADE),1200)
CONFIG := signoff/$(TOP)_1200.toml
export DESIGN := design_1200.json
CORE_PERIOD := 833.3
VIEW_SUFFIX := _1200
else ifeq ($(GRADE),1000)
CONFIG := signoff/$(TOP).toml
export DESIGN := design.json
CORE_PERIOD := 1000
VIEW_SUFFIX :=
else
$(error GRADE is 1200 or 1000)
endif

# The derivative with 12 MAC lanes has one grade, 1.0 GHz, at which it is
# laid out as well.
else ifeq ($(VARIANT),mac12)
BUILD := build/mac12
VIEW_NAME := $(TOP)_mac12
GRADES := 1000
GRADE ?= 1000
LAYOUT_PERIOD := 1000
VIEW_GRADES := :1000
ifneq ($(GRADE),1000)
$(error the mac12 derivative has GRADE=1000 only)
endif
CONFIG := signoff/$(TOP)_mac12.toml
export DESIGN := design_mac12.json
CORE_PERIOD := 1000
VIEW_SUFFIX :=
else
$(error VARIANT is empty or mac12)
endif

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(BUILD)
export VIEW_NAME
export TMPDIR ?= /tmp

include tools/tools.mk

# DESIGN
# The design's RTL is rtl/ with the patches of eco/ applied to a copy in
# build/eco/rtl. rtl/ stays the RTL of the base layout, which make rebuilds
# from it, and the ECO puts the patches into that layout on spare cells.
design = $(shell python3 scripts/design.py $(1))
ECO_DIR := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
RTL_FILES := $(call design,files)
BASE_RTL_FILES := $(patsubst $(ECO_DIR)/rtl/%,rtl/%,$(RTL_FILES))

# Defines of the design, such as the lane count of a derivative, for every
# tool that reads the RTL. tools/tools.mk turns them into each tool's
# options. They are kept in a file, rewritten only when they change, so that
# the stages that read the RTL are redone when they do.
RTL_DEFINES := $(call design,defines)
DEFINES_FILE := $(if $(RTL_DEFINES),$(BUILD)/rtl_defines.txt)

# The released layout is the ECO's, on the base layout in build/. A
# derivative has no functional ECO, and its final layout is the base's.
FINAL := $(if $(VARIANT),$(BUILD),$(ECO_DIR))
BENCH_TOP := $(call design,bench.top)
BENCH_FILES := $(call design,bench.files)
BENCH_INCLUDES := $(call design,bench.inc)
CLOCKS := $(call design,clocks.port)
PERIOD_NS := $(firstword $(call design,clocks.period_ns))
SIM_MODELS := $(wildcard models/*.v)

export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
SETTINGS := flow/settings.tcl $(wildcard flow/settings_$(VARIANT).tcl)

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
	@CORE_PERIOD=$(LAYOUT_PERIOD) $(RUN_LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 || { tail -n 40 $(BUILD)/logs/$(2).log; exit 1; }
endef

FORCE:
.PHONY: FORCE

$(BUILD)/rtl_defines.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_DEFINES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO RTL
$(ECO_DIR)/rtl.sum: $(BASE_RTL_FILES) $(ECO_PATCHES) FORCE
	$(update_sum)

$(RTL_FILES) &: $(ECO_DIR)/rtl.sum
	@rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src
	@cp -r rtl $(ECO_DIR)/src/rtl
	@for patch in $(ECO_PATCHES); do \
	  echo "eco rtl: $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_DIR)/src < $$patch; \
	done
	@rm -rf $(ECO_DIR)/rtl && mv $(ECO_DIR)/src/rtl $(ECO_DIR)/rtl
	@touch $(RTL_FILES)

eco-rtl: $(RTL_FILES)

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(BUILD)/1_synth.v

$(BUILD)/1_synth.sum: $(BASE_RTL_FILES) $(DEFINES_FILE) tools/synth.tcl $(SETTINGS) $(SDC_FUNC) FORCE
	$(update_sum)

# Synthesis builds the functional logic, so it holds scan_en and test_mode at
# 0. With them free, the test-mode reset bypass put thousands of reset pins on
# one port path and synthesis relaxed the whole core clock. Scan is added and
# its paths repaired in the layout.
$(SYNTH_NETLIST): $(BUILD)/1_synth.sum
	@mkdir -p $(BUILD)/logs $(SYNTH_DIR)
	@echo "synthesis: $(TOP)"
	@HOLD_TEST_PINS=1 CORE_PERIOD=$(LAYOUT_PERIOD) SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$@ RTL_FILES="$(BASE_RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SDC_FUNC=$(SDC_FUNC) THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -n 40 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/logs/1_synth.log || true

# LAYOUT STAGES
# A stage's inputs are its script and the files that it sources, the stage
# before it, the settings, the constraints where it reads them, and its hook.
hook = $(wildcard $(LAYOUT_HOOKS)/$(1).tcl)
BACKEND := $(SETTINGS) flow/settings_backend.tcl $(wildcard flow/settings_backend_$(VARIANT).tcl)

$(BUILD)/2_floorplan.sum: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins_release.tcl flow/scan_swap.tcl $(SETTINGS) $(call hook,floorplan) FORCE
	$(update_sum)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(call run_layout,floorplan,2_floorplan)

$(BUILD)/3_pdn.sum: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SETTINGS) $(call hook,pdn) FORCE
	$(update_sum)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sum
	$(call run_layout,pdn,3_pdn)

$(BUILD)/4_place.sum: $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(SETTINGS) $(SDC_FUNC) $(call hook,place) FORCE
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

# Cells move up in threshold voltage where the routed timing leaves room.
# VT_ACTIVITY may name a workload's activity table, which then orders the
# swaps and the power figures.
VT_ACTIVITY ?=

$(BUILD)/6_power.sum: $(BUILD)/6_eco.odb flow/vt_recover.tcl $(BACKEND) $(SDC_FUNC) $(VT_ACTIVITY) FORCE
	$(update_sum)

$(BUILD)/6_power.odb: $(BUILD)/6_power.sum
	$(call run_layout,vt_recover,6_power)
	@grep -h "^vt: \([0-9]* cells swapped\|SLVT\|power at ss, total\|[0-9]* batches\)" $(BUILD)/logs/6_power.log

# Fill, final checks, the final DEF and the GDS merge.
$(BUILD)/6_final.sum: $(BUILD)/6_power.odb flow/finish.tcl scripts/merge_gds.py $(BACKEND) FORCE
	$(update_sum)

$(BUILD)/6_final.odb: $(BUILD)/6_final.sum
	$(call run_layout,finish,6_final)

$(BUILD)/6_final.def $(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	@test -f $@

# FUNCTIONAL ECO
# The design's RTL, the patched copy in build/eco/rtl, is synthesized with
# the script and settings of the base, so that the patch comes from the same
# mapping. With no patch in eco/ that copy is rtl/ itself, so the ECO takes
# the base's synthesis and its folder, and no second synthesis runs.
ifeq ($(ECO_PATCHES),)
ECO_SYNTH_DIR := $(SYNTH_DIR)
ECO_SYNTH_NETLIST := $(SYNTH_NETLIST)
else
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.sum: $(RTL_FILES) $(DEFINES_FILE) tools/synth.tcl $(SETTINGS) $(SDC_FUNC) FORCE
	$(update_sum)

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/1_synth.sum
	@mkdir -p $(BUILD)/logs $(ECO_SYNTH_DIR)
	@echo "synthesis: $(TOP) with the ECO RTL"
	@HOLD_TEST_PINS=1 CORE_PERIOD=$(LAYOUT_PERIOD) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$@ RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SDC_FUNC=$(SDC_FUNC) THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(BUILD)/logs/eco_1_synth.log 2>&1 || { tail -n 40 $(BUILD)/logs/eco_1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/logs/eco_1_synth.log || true
endif

# The base of the ECO is the routed layout that make builds in build/.
ECO_BASE := $(BUILD)
SETTING = $(shell echo 'source flow/settings.tcl; source flow/settings_backend.tcl; puts $$$(1)' | tclsh)

# The patch is derived from the base's routed netlist and the new
# synthesis, with the functions of the kit's Liberty.
$(ECO_DIR)/patch.sum: $(ECO_BASE)/6_final.v $(ECO_SYNTH_NETLIST) scripts/eco_patch.py tools/map_patch.tcl $(BACKEND) FORCE
	$(update_sum)

$(ECO_DIR)/patch.json: $(ECO_DIR)/patch.sum
	@mkdir -p $(BUILD)/logs
	@echo "eco patch: $(ECO_BASE)/6_final.v to $(ECO_SYNTH_NETLIST)"
	@python3 scripts/eco_patch.py --base $(ECO_BASE)/6_final.v --new $(ECO_SYNTH_NETLIST) \
	  $(addprefix --liberty ,$(call SETTING,lib_files)) --hold scan_en=0 --hold test_mode=0 --skip-port 'scan_out*' \
	  --mapper "$(MAP_PATCH)" --work $(ECO_DIR)/patch --out $@ --record $(ECO_DIR)/patch.txt \
	  > $(BUILD)/logs/eco_patch.log 2>&1 || { tail -n 20 $(BUILD)/logs/eco_patch.log; exit 1; }
	@grep -h "^eco patch:\|^Gates by kind" $(BUILD)/logs/eco_patch.log

# The same patch on the base's synthesized netlist is the netlist that
# sign-off's equiv compares with the layout. A full synthesis of the
# patched RTL builds the multipliers of the reference update differently,
# and equiv leaves their registers undecided against the base's layout.
# With no patch in eco/ it is a copy of the base's synthesis.
ECO_SYNTH_PATCHED := $(ECO_DIR)/1_synth_patched.v

ifeq ($(ECO_PATCHES),)
$(ECO_DIR)/synth_patch.sum: $(SYNTH_NETLIST) FORCE
	$(update_sum)

$(ECO_SYNTH_PATCHED): $(ECO_DIR)/synth_patch.sum
	@echo "eco patch: no patch in eco/, $@ is a copy of $(SYNTH_NETLIST)"
	@cp $(SYNTH_NETLIST) $@
else
$(ECO_DIR)/synth_patch.sum: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_patch.py scripts/apply_patch.py tools/map_patch.tcl $(BACKEND) FORCE
	$(update_sum)

$(ECO_SYNTH_PATCHED): $(ECO_DIR)/synth_patch.sum
	@mkdir -p $(BUILD)/logs
	@echo "eco patch: $(SYNTH_NETLIST) to $(ECO_SYNTH_NETLIST)"
	@python3 scripts/eco_patch.py --base $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	  $(addprefix --liberty ,$(call SETTING,lib_files)) --hold scan_en=0 --hold test_mode=0 --skip-port 'scan_out*' \
	  --mapper "$(MAP_PATCH)" --work $(ECO_DIR)/synth_patch --out $(ECO_DIR)/synth_patch.json --record $(ECO_DIR)/synth_patch.txt \
	  > $(BUILD)/logs/eco_synth_patch.log 2>&1 || { tail -n 20 $(BUILD)/logs/eco_synth_patch.log; exit 1; }
	@python3 scripts/apply_patch.py $(SYNTH_NETLIST) $(ECO_DIR)/synth_patch.json $@
endif

eco-synth-patched: $(ECO_SYNTH_PATCHED)

# The patch goes into the base's routed database on spare cells alone. An
# empty patch leaves the base as it is, and the stage copies the base's
# database, DEF and GDS.
$(ECO_DIR)/6_final.sum: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.gds $(ECO_DIR)/patch.json \
  flow/eco_spares.tcl scripts/merge_gds.py $(BACKEND) $(SDC_FUNC) $(call hook,eco_spares) FORCE
	$(update_sum)

$(ECO_DIR)/6_final.odb: export ECO_BASE_DB := $(ECO_BASE)/6_final.odb
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.sum
	$(call run_layout,eco_spares,eco_6_final)
	@grep -h "^eco: .*\(moves from\|routed again in all\|router markers\|for hold\|cells,\|nothing to bind\|copied unchanged\)\|^merge_gds" $(BUILD)/logs/eco_6_final.log

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	@test -f $@

# Spares, nets and the mask change list, which fails on any layer but metal
# and via.
ECO_REPORT := $(ECO_DIR)/eco_report.txt
ECO_REPORT_INPUTS := $(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.gds $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.gds $(ECO_DIR)/patch.json
eco_report = python3 scripts/eco_report.py --base-def $(ECO_BASE)/6_final.def --eco-def $(ECO_DIR)/6_final.def \
  --base-gds $(ECO_BASE)/6_final.gds --eco-gds $(1) --patch $(ECO_DIR)/patch.json \
  $(addprefix --lef ,$(call SETTING,cell_lefs)) --lyp $(call SETTING,platform_dir)/KLayout/asap7.lyp \
  --threads $(THREADS) --out $(2)

$(ECO_DIR)/eco_report.sum: $(ECO_REPORT_INPUTS) scripts/eco_report.py FORCE
	$(update_sum)

$(ECO_DIR)/eco_report.done: $(ECO_DIR)/eco_report.sum
	@echo "eco report: $(ECO_REPORT)"
	@$(call eco_report,$(ECO_DIR)/6_final.gds,$(ECO_REPORT))
	@touch $@

# The report must fail on an ECO GDS with one cell moved.
ECO_CHECK_DIR := $(ECO_DIR)/report_check
eco-report-check: $(ECO_REPORT_INPUTS)
	@mkdir -p $(ECO_CHECK_DIR)
	@python3 tests/cases/eco_moved_cell/move_cell.py $(ECO_DIR)/6_final.gds $(ECO_CHECK_DIR)/moved_cell.gds
	@status=0; $(call eco_report,$(ECO_CHECK_DIR)/moved_cell.gds,$(ECO_CHECK_DIR)/eco_report.txt) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "eco report check: exit $$status on a moved cell, not 1"; exit 1; fi; \
	echo "eco report check: the moved cell fails the report, as it must"

eco-synth: $(ECO_SYNTH_NETLIST)
eco-patch: $(ECO_DIR)/patch.json
eco-spares: $(ECO_DIR)/6_final.odb
eco-report: $(ECO_DIR)/eco_report.done

# HAND-OFF VIEWS
# Each corner's timing view and each mode's SDC at each grade come from a
# session of their own. A mode's SDC is read back in one more session, which
# fails if the compact file lost a constraint. The timing views are written
# at the layout's grade; the SDC of 1.0 GHz keeps the names of release 1.1.
VIEWS := $(BUILD)/views/$(VIEW_NAME).lef $(BUILD)/views/$(VIEW_NAME).v \
  $(BUILD)/views/$(VIEW_NAME)_ss.lib $(BUILD)/views/$(VIEW_NAME)_ff.lib \
  $(BUILD)/views/$(VIEW_NAME)_ss.spef $(BUILD)/views/$(VIEW_NAME)_ff.spef \
  $(foreach grade,$(VIEW_GRADES),$(foreach mode,func shift,$(BUILD)/views/$(VIEW_NAME)$(patsubst %:$(lastword $(subst :, ,$(grade))),%,$(grade))_$(mode).sdc))

$(BUILD)/views.sum: $(FINAL)/6_final.odb flow/views.tcl flow/compact_sdc.tcl $(BACKEND) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(update_sum)

$(BUILD)/views/done: $(BUILD)/views.sum
	@mkdir -p $(BUILD)/views
	@for corner in ss ff; do \
	  echo "views: $$corner"; \
	  FINAL_DB=$(FINAL)/6_final.odb CORE_PERIOD=$(LAYOUT_PERIOD) VIEW_CORNER=$$corner $(RUN_LAYOUT) flow/views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	@for grade in $(VIEW_GRADES); do for mode in func shift; do \
	  suffix=$${grade%%:*}; period=$${grade##*:}; log=$(BUILD)/logs/views$${suffix}_$$mode; \
	  echo "views: $$mode at $$period ps"; \
	  FINAL_DB=$(FINAL)/6_final.odb CORE_PERIOD=$$period VIEW_SUFFIX=$$suffix VIEW_MODE=$$mode $(RUN_LAYOUT) flow/views.tcl > $$log.log 2>&1 || { tail -n 20 $$log.log; exit 1; }; \
	  FINAL_DB=$(FINAL)/6_final.odb CORE_PERIOD=$$period VIEW_SUFFIX=$$suffix VIEW_MODE=$$mode VIEW_CHECK=1 $(RUN_LAYOUT) flow/views.tcl > $${log}_check.log 2>&1 || { tail -n 20 $${log}_check.log; exit 1; }; \
	  grep -h "^views:" $${log}_check.log; \
	done; done
	@cp $(FINAL)/6_final.gds $(BUILD)/views/$(VIEW_NAME).gds
	@touch $@

# The views that integration reads are committed in views/. GDS, netlist and
# SPEF stay build results.
HANDOFF_VIEWS := $(patsubst $(BUILD)/views/%,%,$(filter %.lef %.lib %.sdc,$(VIEWS)))

handoff: $(BUILD)/views/done
	@mkdir -p views
	@for view in $(HANDOFF_VIEWS); do \
	  cp $(BUILD)/views/$$view views/$$view; \
	  echo "handoff: views/$$view"; \
	done

# Timing of the grade's hand-off set alone, one session a corner with both
# modes.
handoff-timing: $(BUILD)/views/done
	@mkdir -p $(BUILD)/handoff
	@failed=0; \
	for corner in ss ff; do \
	  echo "hand-off timing: $$corner at $(CORE_PERIOD) ps"; \
	  status=0; \
	  log=$(BUILD)/logs/handoff_timing$(VIEW_SUFFIX)_$$corner.log; \
	  VIEW_SUFFIX=$(VIEW_SUFFIX) TIMING_CORNER=$$corner sta -no_splash -threads $(THREADS) -exit scripts/handoff_timing.tcl \
	    > $$log 2>&1 || status=$$?; \
	  grep -h "^FIGURE\|^Error" $$log || true; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	done; \
	test $$failed -eq 0

# Interface figures of the Liberty models beside the grade's port budgets.
liberty-budgets: $(BUILD)/views/done
	@python3 scripts/liberty_budgets.py $(BUILD)/views/$(VIEW_NAME)_ss.lib $(BUILD)/views/$(VIEW_NAME)_ff.lib \
	  --limits $(subst .toml,.limits.toml,$(CONFIG)) --sdc $(BUILD)/views/$(VIEW_NAME)$(VIEW_SUFFIX)_func.sdc

PIN_RELEASE := 9a92a41

# Outline, pins, supplies and obstructions of the LEF against the final DEF,
# and the outline against the one fixed in the settings.
OUTLINE = $(shell echo 'source flow/settings.tcl; puts "$$die_width $$die_height"' | tclsh)
# The outline and every signal pin of the 8-lane unit stay those of release
# 1.1. A derivative has an outline and pin places of its own.
lef-check: $(BUILD)/views/done $(FINAL)/6_final.def
	@mkdir -p $(BUILD)/reports
	@git show $(PIN_RELEASE):views/$(TOP).lef > $(BUILD)/reports/release_pins.lef
	@python3 scripts/check_lef.py $(BUILD)/views/$(VIEW_NAME).lef $(FINAL)/6_final.def --outline $(OUTLINE) \
	  $(if $(VARIANT),,--release $(BUILD)/reports/release_pins.lef)

# Pin places of the release whose outline and pins the block keeps, from
# that release's LEF.
pins-release:
	@mkdir -p $(BUILD)/reports
	@git show $(PIN_RELEASE):views/$(TOP).lef > $(BUILD)/reports/release_pins.lef
	@python3 scripts/lef_pins.py $(BUILD)/reports/release_pins.lef --skip '^(adc_data|hit_|clk_core$$|clk_adc$$)' \
	  --source "the LEF of release 1.1 (commit $(PIN_RELEASE), views/$(TOP).lef)" --out flow/pins_release.tcl

# Sign-off reads a stage as DEF, and the equivalence check as Verilog, where
# the stage itself leaves only its database.
$(BUILD)/%.def: $(BUILD)/%.odb scripts/export_layout.tcl
	@echo "export: $@"
	@mkdir -p $(BUILD)/logs
	@STAGE_DB=$< STAGE_DEF=$@ $(RUN_LAYOUT) scripts/export_layout.tcl > $(BUILD)/logs/$(subst /,_,$*).def.log 2>&1

$(BUILD)/%.v: $(BUILD)/%.odb scripts/export_layout.tcl
	@echo "export: $@"
	@mkdir -p $(BUILD)/logs
	@STAGE_DB=$< STAGE_NETLIST=$@ $(RUN_LAYOUT) scripts/export_layout.tcl > $(BUILD)/logs/$(subst /,_,$*).v.log 2>&1

# TARGETS
.PHONY: eco-synth eco-synth-patched eco-patch eco-spares eco-report eco-report-check
.PHONY: all lint sim lanes lanes-one slot-order slot-order-run hreset-split signoff-ci-mac12 cases synth floorplan pdn place cts route eco power final views equiv eco-equiv eco-rtl release-rtl equiv-release equiv-release-units area-report outline power-breakdown early flowcheck picture spare-report spare-picture signoff ci signoff-ci \
  handoff handoff-timing liberty-budgets lef-check pins-release \
  clock-report budget-report grade-timing placed-timing extraction-gap power-estimate latency-report scan-sim reset-xcheck flowcheck-final reset-xcheck-final signoff-grade
all: place

lint: $(RTL_FILES)
	@echo "lint: $(TOP)"
	@$(LINT_RTL) --top $(TOP) $(RTL_FILES)
	@verilator --lint-only --timing $(VERILATOR_DEFINES) --top-module $(TOP) $(SIM_MODELS) $(RTL_FILES)

# One run of the bench for each entry of its plusargs, in the simulator. A run
# passes when it exits cleanly and its last line is BENCH PASS.
sim: $(RTL_FILES)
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

# SLOT ORDER BENCH
# The correlator and the reference store alone, with the engine's fold guard,
# at each lane count of SLOT_LANES: saturated traffic on eight channels with
# no event, every event, every second or third event folding, with AHB reads
# at the port's full rate, and one channel alone. The bench checks every lag
# sum against its own model, and scripts/slot_check.py holds the mean
# interval of the saturated runs to 320 / MAC_LANES. At 12 lanes, every event
# folding under AHB reads at the full rate is a known miss.
SLOT_LANES ?= 6 7 8 9 10 11 12
SLOT_FILES := rtl/ctu_pkg.sv tests/benches/ctu_slot_order_models.sv rtl/ctu_correlator.sv rtl/ctu_reference.sv \
  tests/benches/ctu_slot_order_tb.sv
SLOT_MISSES := lanes12-fold_every-1-ahb-1

slot-order: $(SLOT_FILES)
	@dir=$(BUILD)/slot_order; rm -rf $$dir && mkdir -p $$dir; \
	for lanes in $(SLOT_LANES); do \
	  for args in "+fold_every=0" "+fold_every=1" "+fold_every=2" "+fold_every=3" "+fold_every=0 +extreme=1" \
	      "+fold_every=1 +ahb=1" "+fold_every=2 +ahb=1 +grant_gap=1 +window_delay=1" "+fold_every=1 +one_channel=1"; do \
	    log=$$dir/lanes$$lanes-$$(echo "$$args" | tr -d '+' | tr ' =' '--').log; \
	    $(MAKE) --no-print-directory slot-order-run RTL_DEFINES=CTU_MAC_LANES=$$lanes SLOT_ARGS="+events=120 $$args" \
	      > $$log 2>&1 || echo "exit status $$?" >> $$log; \
	  done; \
	done; \
	python3 scripts/slot_check.py $$dir/*.log $(addprefix --miss ,$(SLOT_MISSES))

slot-order-run:
	@$(SIMULATE) $(SLOT_FILES) --top ctu_slot_order_tb $(SLOT_ARGS)

# HRESETN SPLIT BENCH
# Two instances of the unit under one stimulus, with hresetn falling just
# before an hclk edge in world A and just after it in world B. Right after
# that edge each hclk flop of A but the hresetn flop takes its own or B's
# value bit by bit, as an assertion that reaches each flop through its own
# path would leave them, and A alone is judged from then on.
# scripts/hclk_registers.py reads the flops off the RTL. The edge is swept
# from one cycle before the end of an APPLY write's data phase, and before
# the launch of a reference write, to three cycles after.
# A request launched at the split edge reaches the core at the same edge as
# the core's copy of the reset, which refuses it. The runs with +late=1 hold
# the copies of the reset in the core and ADC domains back by one cycle, as
# a synchronizer that resolves late would, so that the core can take such a
# request first.
SPLIT_DIR := $(BUILD)/hreset_split
SPLIT_EDGES := -1 0 1 2 3
SPLIT_SEEDS := 1 2 3 4

hreset-split: THREADS := 4
hreset-split: $(RTL_FILES)
	@rm -rf $(SPLIT_DIR) && mkdir -p $(SPLIT_DIR)
	@python3 scripts/hclk_registers.py $(RTL_FILES) $(addprefix --define ,$(RTL_DEFINES)) \
	  --scope u_control.u_regfile=ctu_regfile --scope u_control.u_ahb_slave=ctu_ahb_slave \
	  --scope u_reset_gen=ctu_reset_gen:hclk --skip u_reset_gen.hrst_q --out $(SPLIT_DIR)/hclk_registers.svh
	@passed=0; failed=0; \
	for case in apply reference; do for offset in $(SPLIT_EDGES); do for late in 0 1; do for seed in $(SPLIT_SEEDS); do \
	  args="+case=$$case +edge=$$offset +late=$$late +seed=$$seed"; \
	  log=$(SPLIT_DIR)/$$case-edge$$offset-late$$late-seed$$seed.log; \
	  status=0; \
	  $(SIMULATE) -I$(SPLIT_DIR) $(SIM_MODELS) $(RTL_FILES) tests/benches/parkes_ctu_hreset_split_tb.sv \
	    --top parkes_ctu_hreset_split_tb $$args > $$log 2>&1 || status=$$?; \
	  last=$$(tail -n 1 $$log); \
	  echo "hreset-split $$args: $$last"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    grep -h "^ERROR" $$log | head -n 3 || true; \
	  fi; \
	done; done; done; done; \
	echo "hreset-split: $$passed passed, $$failed failed"; \
	test $$failed -eq 0


# LANE COUNTS
# The main bench at each lane count of LANES, built from the same RTL with
# the count defined, at 1.0 GHz. scripts/lane_check.py judges the runs of a
# count and holds interval times lanes to 320 and the latency to 110 cycles.
# LANE_MISSES_n names the known misses at n lanes: they are reported, and a
# listed miss that passes fails the check until it leaves the list. At 6
# lanes the learn case offers an event every 49.7 cycles, faster than the
# 49-cycle interval, and its records age out. At 12 lanes the workload
# offers about one event per 27.5 cycles in its saturated stretch.
LANES ?= 6 12
LANE_MISSES_6 := test-learn
LANE_MISSES_12 := interval

lanes: $(RTL_FILES)
	@failed=0; \
	for lanes in $(LANES); do \
	  $(MAKE) --no-print-directory lanes-one GRADE=1000 LANE_COUNT=$$lanes RTL_DEFINES=CTU_MAC_LANES=$$lanes \
	    || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

lanes-one: $(RTL_FILES)
	@dir=$(BUILD)/lanes/$(LANE_COUNT); \
	rm -rf $$dir && mkdir -p $$dir; \
	runs=0; \
	while read -r args; do \
	  runs=$$((runs + 1)); \
	  log=$$dir/$$(echo "$$args" | tr -d '+' | tr ' =' ',-').log; \
	  $(SIMULATE) $(addprefix -I,$(BENCH_INCLUDES)) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    --top $(BENCH_TOP) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1 || echo "exit status $$?" >> $$log; \
	done < <(python3 scripts/design.py bench.plusargs); \
	python3 scripts/lane_check.py $$dir --lanes $(LANE_COUNT) --runs $$runs $(addprefix --miss ,$(LANE_MISSES_$(LANE_COUNT)))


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

# The last netlist of the base's flow against the base's RTL, and the ECO's
# netlist against the design's RTL.
EQUIV_STAGE ?= 4_place
equiv: $(BUILD)/$(EQUIV_STAGE).v $(SYNTH_NETLIST)
	$(call check_equivalence,$<,$(BASE_RTL_FILES))

# The checker pairs registers by name, and the ECO keeps the base's names,
# whose synthesis suffix can differ from the new synthesis: a copy takes the
# new names of the patched registers. With no patch the ECO's netlist is the
# base's routed netlist, and it is still proved against the RTL, because
# make equiv stops at placement.
eco-equiv: $(FINAL)/6_final.v $(ECO_SYNTH_NETLIST) $(ECO_DIR)/patch.json $(RTL_FILES)
	@mkdir -p $(ECO_DIR)/equiv_names
	@python3 scripts/rename_registers.py $< $(ECO_DIR)/equiv_names/6_final.v --patch $(ECO_DIR)/patch.json
	$(call check_equivalence,$(ECO_DIR)/equiv_names/6_final.v,$(RTL_FILES),$(ECO_SYNTH_DIR),$(ECO_DIR)/equiv)

# Cells, registers and area of the synthesized netlist by unit and purpose.
AREA_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_*.lib)
area-report: $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/reports
	@python3 scripts/area_report.py $< $(AREA_LIBS) --out $(BUILD)/reports/area.txt

# Die and core that the synthesized netlist needs at the plan's starting
# utilization and aspect, as an outline is sized at an RTL freeze.
outline: $(SYNTH_NETLIST)
	@python3 scripts/outline.py $< --libs $(AREA_LIBS) \
	  --lefs $(foreach macro,$(call design,macros),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Power of the grade's sign-off run by unit, register file, clock gate and
# idle register group, with the reference reads and power by purpose, the MAC
# lanes' activity, the ungated clock trees' sinks and the repair buffers by
# cause. It reads the run that make signoff left, the final netlist and the
# layout's logs and placed DEF, and builds none of them.
POWER_RUN ?= $(BUILD)/signoff/$(basename $(notdir $(CONFIG)))
POWER_NETLIST ?= $(FINAL)/6_final.v
POWER_LOGS ?= $(BUILD)/logs
POWER_PLACED ?= $(BUILD)/4_place.def
POWER_REPORT ?= $(BUILD)/reports/power_breakdown$(VIEW_SUFFIX).txt
# A run of release 1.3 or earlier needs --gates-open-in-reset, since its
# register-file gates were clocked through resets. A power run on another
# bench run than the workload needs --mac-lanes, because only the workload
# prints the lane count.
POWER_BREAKDOWN_FLAGS ?=
power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	@python3 scripts/power_breakdown.py $(POWER_RUN) --netlist $(POWER_NETLIST) \
	  --limits $(subst .toml,.limits.toml,$(CONFIG)) --logs $(POWER_LOGS) --placed $(POWER_PLACED) \
	  --out $(POWER_REPORT) $(POWER_BREAKDOWN_FLAGS)
	@echo "power breakdown: $(POWER_REPORT)"

# The synthesized netlist against the RTL of an earlier release (1.3 unless
# RELEASE_COMMIT names another), for changes that are meant to keep the
# function. A release's RTL is its rtl/ with the patches of its eco/
# applied in name order.
RELEASE_COMMIT ?= 159a5c1
RELEASE_RTL := $(BUILD)/release_rtl/$(RELEASE_COMMIT)
release_rtl = python3 scripts/release_rtl.py $(RELEASE_COMMIT) $(1) --dir $(RELEASE_RTL)

release-rtl:
	@$(call release_rtl,build)

equiv-release: $(SYNTH_NETLIST) release-rtl
	$(call check_release_equivalence,$<,$(RELEASE_FILES))

# The same comparison module by module, for each module whose file changed
# since the release. Modules that did not change stay boxes on both sides,
# compared at their pins, but for the clock gate wrapper, which stays open
# because only a library gate in sight can be taken for an enable.
RELEASE_OPEN ?= ctu_clock_gate
# Against release 1.0 (5db6e37), give RELEASE_FROM_RESET="ctu_engine ctu_fit":
# their 1.0 RTL held registers that are constant from reset on (the fit's low
# time bits, the second-lag path), which 1.1 no longer builds, so their
# comparison starts from two cycles of reset. Against release 1.3 the
# correlator's lag value and the window fetch's pair registers load less
# often than in 1.3, so those two are compared at their outputs from reset.
RELEASE_FROM_RESET ?= ctu_correlator ctu_window_fetch
# The lists are read when the recipe starts, after release-rtl has built
# the release's folder.
RELEASE_UNITS ?= $(shell $(call release_rtl,changed))
RELEASE_KEPT ?= $(shell $(call release_rtl,kept) $(addprefix --open ,$(RELEASE_OPEN)))
RELEASE_FILES = $(addprefix $(RELEASE_RTL)/,$(shell $(call release_rtl,files)))
# A module's test_en is scan_en at the top, which every comparison holds at 0.
TEST_INPUTS := scan_en test_en

# With no module changed, every module is the release's own text, which the
# rule shows by the empty difference of the RTL files.
equiv-release-units: $(RTL_FILES) release-rtl
	$(if $(strip $(RELEASE_UNITS)),$(call check_release_units,$(RELEASE_UNITS),$(RELEASE_FILES),$(RELEASE_KEPT),$(TEST_INPUTS),$(RELEASE_FROM_RESET)),@diff -r -q $(RELEASE_RTL)/rtl $(ECO_DIR)/rtl && echo "release units: no module changed since $(RELEASE_COMMIT); the RTL files are equal")

# The early run at each grade, on the placed design.
EARLY_CONFIGS := $(if $(VARIANT),$(CONFIG),signoff/$(TOP)_1200.toml signoff/$(TOP).toml)
early: $(BUILD)/4_place.def
	@failed=0; \
	for config in $(EARLY_CONFIGS); do \
	  signoff run $$config -j $(THREADS) --early $< || failed=1; \
	done; \
	test $$failed -eq 0

flowcheck: $(BUILD)/4_place.def
	python3 scripts/check_floorplan.py $< --floorplan $(BUILD)/2_floorplan.def

PICTURE_STAGE ?= 4_place
picture: $(BUILD)/$(PICTURE_STAGE).def
	PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# Spare cells of the final layout by kind and region, and their picture.
SPARE_DEF ?= $(FINAL)/6_final.def
spare-report: $(SPARE_DEF)
	python3 scripts/spare_report.py $< --list

spare-picture: $(SPARE_DEF)
	python3 scripts/spare_picture.py $< doc/spares.png

# Sign-off's lock, design and bench checks, with coverage and mutants at the
# layout's grade, and the design and bench at the other.
signoff-ci: $(RTL_FILES)
	@failed=0; \
	signoff run signoff/$(TOP)_1200.toml -j $(THREADS) --only lock,design,bench$(CI_MUTANTS) --out $(BUILD)/signoff-ci \
	  || failed=1; \
	signoff run signoff/$(TOP).toml -j $(THREADS) --only design,bench --out $(BUILD)/signoff-ci-1000 || failed=1; \
	test $$failed -eq 0

# The derivative's design and bench checks, on its own copy of the RTL.
signoff-ci-mac12:
	@$(MAKE) --no-print-directory VARIANT=mac12 eco-rtl
	signoff run signoff/$(TOP)_mac12.toml -j $(THREADS) --only design,bench --out $(BUILD)/signoff-ci-mac12

# OWN CHECKS ON THE FINAL LAYOUT
# Each prints FIGURE lines and fails on a miss of its target. Those that
# read the constraints run at the core period of GRADE.
clock-report: $(FINAL)/6_final.odb
	@failed=0; \
	for mode in func shift; do for corner in ss ff; do \
	  echo "clock report: $$mode $$corner at $(CORE_PERIOD) ps"; \
	  status=0; \
	  log=$(BUILD)/logs/clock_report$(VIEW_SUFFIX)_$${mode}_$$corner.log; \
	  CORE_PERIOD=$(CORE_PERIOD) CHECK_DB=$< CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(RUN_LAYOUT) scripts/clock_report.tcl > $$log 2>&1 || status=$$?; \
	  grep -h "^FIGURE\|MISS\|misses\|clock network pins" $$log || true; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	done; done; \
	test $$failed -eq 0

budget-report: $(FINAL)/6_final.odb
	@status=0; \
	log=$(BUILD)/logs/budget_report$(VIEW_SUFFIX).log; \
	echo "budget report at $(CORE_PERIOD) ps"; \
	CORE_PERIOD=$(CORE_PERIOD) CHECK_DB=$< $(RUN_LAYOUT) scripts/budget_report.tcl > $$log 2>&1 || status=$$?; \
	grep -h "^FIGURE\|MISS\|misses" $$log || true; \
	test $$status -eq 0

# Timing of a routed database by path class at the core period of GRADE,
# one session a corner.
GRADE_DB ?= $(FINAL)/6_final.odb
GRADE_NAME ?= grade
GRADE_REPORT ?= $(BUILD)/reports/$(GRADE_NAME)_timing$(VIEW_SUFFIX).txt
grade-timing: $(GRADE_DB)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@for corner in ss ff; do \
	  echo "$(GRADE_NAME) timing: $$corner at $(CORE_PERIOD) ps"; \
	  log=$(BUILD)/logs/$(GRADE_NAME)_timing$(VIEW_SUFFIX)_$$corner.log; \
	  $(if $(TIMING_PLACED),TIMING_PLACED=1) CHECK_DB=$(GRADE_DB) CORE_PERIOD=$(CORE_PERIOD) TIMING_CORNER=$$corner \
	    TIMING_TABLE=$(BUILD)/reports/$(GRADE_NAME)$(VIEW_SUFFIX)_$$corner.tsv \
	    $(RUN_LAYOUT) scripts/grade_timing.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done
	@python3 scripts/grade_report.py ss=$(BUILD)/reports/$(GRADE_NAME)$(VIEW_SUFFIX)_ss.tsv ff=$(BUILD)/reports/$(GRADE_NAME)$(VIEW_SUFFIX)_ff.tsv \
	  --period $(CORE_PERIOD) --database $(GRADE_DB) --out $(GRADE_REPORT)
	@echo "$(GRADE_NAME) timing: $(GRADE_REPORT)"

# The same classes on the placed design, with ideal clocks and the wire
# estimate of the placement, as the placement stage times it.
placed-timing: $(BUILD)/4_place.odb
	@$(MAKE) --no-print-directory grade-timing GRADE_DB=$< GRADE_NAME=placed TIMING_PLACED=1

# Hold slack of every endpoint on the flow's extraction against sign-off's
# SPEF of the same layout (GAP_SPEF_DIR, a sign-off run's parasitics), which
# sets the ECO's hold margin.
GAP_SPEF_DIR ?= $(BUILD)/signoff/$(if $(VARIANT),$(basename $(notdir $(CONFIG))),$(TOP)_1200)/parasitics
extraction-gap: $(GRADE_DB)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@for corner in ss ff; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  for side in own other; do \
	    spef=; if [ $$side = other ]; then spef="TIMING_SPEF=$(GAP_SPEF_DIR)/$$upper.spef"; fi; \
	    log=$(BUILD)/logs/extraction_gap_$${side}_$$corner.log; \
	    env $$spef CHECK_DB=$(GRADE_DB) CORE_PERIOD=$(CORE_PERIOD) TIMING_CORNER=$$corner \
	      TIMING_TABLE=$(BUILD)/reports/gap_$${side}_$$corner.tsv $(RUN_LAYOUT) scripts/grade_timing.tcl > $$log 2>&1 \
	      || { tail -n 20 $$log; exit 1; }; \
	  done; \
	  python3 scripts/extraction_gap.py $(BUILD)/reports/gap_own_$$corner.tsv $(BUILD)/reports/gap_other_$$corner.tsv \
	    --corner $$corner || exit 1; \
	done

# POWER ESTIMATE
# Power at TT of a stage before sign-off, from the activity of the bench's
# workload run on the RTL at the grade's period. STAGE names the stage and
# POWER_DB may name a database of it outside the flow's own.
STAGE ?= 5_cts
POWER_DB ?= $(BUILD)/$(STAGE).odb
POWER_ESTIMATE ?= $(BUILD)/reports/power_$(STAGE)$(VIEW_SUFFIX).txt
POWER_DIR := $(BUILD)/power
POWER_WORK := $(POWER_DIR)/$(basename $(notdir $(POWER_ESTIMATE)))
POWER_BENCH := $(POWER_DIR)/bench/power_bench
POWER_ACTIVITY := $(POWER_DIR)/workload$(VIEW_SUFFIX).saif
# The spare flops and the bits that the RTL holds constant get no activity
# from the dump, under 1% of the flops. A register naming that no longer
# matches the dump falls far below the share.
POWER_MIN_SHARE := 0.95

# Verilator faults on a trace that reaches the bench's own variables, so the
# configuration leaves tb/ out of it. With tb/ untraced, a module inlined
# into the design's scope is lost from the dump, hence -fno-inline.
$(POWER_BENCH): $(RTL_FILES) $(DEFINES_FILE) $(SIM_MODELS) $(BENCH_FILES) $(wildcard tb/*.svh) flow/power_dump.sv flow/power_dump.vlt
	@mkdir -p $(BUILD)/logs $(@D)
	@echo "power bench: $(BENCH_TOP) with the activity dump"
	@verilator --binary --timing --trace-saif --trace-underscore --trace-max-array 4096 --trace-max-width 4096 \
	  -fno-inline -Wno-fatal -j $(THREADS) $(VERILATOR_DEFINES) --top-module $(BENCH_TOP) $(addprefix -I,$(BENCH_INCLUDES)) \
	  --Mdir $(@D) -o $(@F) flow/power_dump.vlt $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) flow/power_dump.sv \
	  > $(BUILD)/logs/power_bench.log 2>&1 || { tail -n 20 $(BUILD)/logs/power_bench.log; exit 1; }

$(POWER_ACTIVITY): $(POWER_BENCH) $(DESIGN)
	@echo "power activity: +test=workload at $(PERIOD_NS) ns"
	@$(POWER_BENCH) +test=workload +saif=$@ +period_ns=$(PERIOD_NS) > $(POWER_DIR)/workload$(VIEW_SUFFIX).log 2>&1
	@test "$$(grep -v '^- ' $(POWER_DIR)/workload$(VIEW_SUFFIX).log | tail -n 1)" = "BENCH PASS" \
	  || { tail -n 20 $(POWER_DIR)/workload$(VIEW_SUFFIX).log; rm -f $@; exit 1; }

# OpenROAD reads the stage as DEF, since it can't open the router's database.
# The front ends' adc_word carries adc_data, which the dump's copy of the
# ports leaves out.
power-estimate: $(POWER_DB:.odb=.def) $(POWER_ACTIVITY) scripts/power_saif.py scripts/power_report.py flow/power.tcl
	@mkdir -p $(POWER_WORK) $(BUILD)/reports
	@python3 scripts/power_saif.py --dump $(POWER_ACTIVITY) --scope $(BENCH_TOP)/dut --ports u_power_dump \
	  --port-source "adc_data=$(foreach channel,0 1 2 3 4 5 6 7,u_fe_$(channel).adc_word)" \
	  --def $< $(addprefix --lef ,$(call SETTING,cell_lefs)) --out $(POWER_WORK)/activity.saif
	@log=$(POWER_WORK)/power.log; \
	POWER_STAGE=$(STAGE) POWER_DEF=$< POWER_SAIF=$(POWER_WORK)/activity.saif POWER_SCOPE=$(BENCH_TOP)/dut \
	  POWER_WORK=$(POWER_WORK) POWER_MIN_SHARE=$(POWER_MIN_SHARE) CORE_PERIOD=$(CORE_PERIOD) \
	  openroad -no_splash -threads $(THREADS) -exit flow/power.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	sed -n '/^Annotated/,/^unannotated/p; /^power:/p' $$log
	@python3 scripts/power_report.py --groups $(POWER_WORK)/groups.json --instances $(POWER_WORK)/instances.json \
	  --def $< --activity $(POWER_WORK)/activity.saif --limits $(subst .toml,.limits.toml,$(CONFIG)) \
	  --stage $(STAGE) --period $(CORE_PERIOD) --out $(POWER_ESTIMATE)
	@echo "power estimate: $(POWER_ESTIMATE)"

# The trigger-to-hit latency is measured by the bench's latency run at the
# grade's period.
latency-report: $(RTL_FILES)
	@mkdir -p $(BUILD)/logs
	@status=0; \
	log=$(BUILD)/logs/latency$(VIEW_SUFFIX).log; \
	echo "latency at $(PERIOD_NS) ns"; \
	$(SIMULATE) $(addprefix -I,$(BENCH_INCLUDES)) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  --top $(BENCH_TOP) +test=latency +period_ns=$(PERIOD_NS) > $$log 2>&1 || status=$$?; \
	grep -h "FIGURE latency_cycles" $$log || true; \
	test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS"

include tools/sim_checks.mk

# The scan shift runs on the final netlist unless SCAN_NETLIST names another.
# The reset check runs on the RTL, and also on RESET_NETLIST if set.
SCAN_NETLIST ?= $(FINAL)/6_final.v
RESET_NETLIST ?=

scan-sim: $(SCAN_NETLIST)
	@echo "scan shift: $<"
	@python3 scripts/scan_shift.py $< --simulator "$(SIMULATE_NETLIST)" --work $(BUILD)/scan

reset-xcheck: $(RESET_NETLIST) $(RTL_FILES)
	@echo "reset check: RTL $(if $(RESET_NETLIST),and $(RESET_NETLIST))"
	@python3 scripts/reset_xcheck.py --rtl $(RTL_FILES) --simulator "$(SIMULATE_RTL)" --work $(BUILD)/reset
	$(if $(RESET_NETLIST),@python3 scripts/reset_xcheck.py $(RESET_NETLIST) --simulator "$(SIMULATE_NETLIST)" --work $(BUILD)/reset)

# The checks of the layout alone run once; those of the constraints and the
# bench period run at each grade.
OWN_CHECKS := flowcheck-final scan-sim reset-xcheck-final lef-check $(if $(VARIANT),,eco-report eco-equiv)
GRADE_CHECKS := clock-report budget-report latency-report handoff-timing liberty-budgets

flowcheck-final: $(FINAL)/6_final.def
	python3 scripts/check_floorplan.py $(BUILD)/4_place.def --floorplan $(BUILD)/2_floorplan.def

reset-xcheck-final: $(FINAL)/6_final.v
	$(MAKE) --no-print-directory reset-xcheck RESET_NETLIST=$<

# The files that the sign-off configurations name.
SIGNOFF_FILES := $(RTL_FILES) $(if $(VARIANT),$(SYNTH_NETLIST),$(ECO_SYNTH_PATCHED)) $(FINAL)/6_final.def $(FINAL)/6_final.gds

# The sign-off command at each grade, then every own check whatever the
# results; the target fails if any of them failed.
signoff: $(SIGNOFF_FILES) $(BUILD)/views/done
	@failed=0; \
	for grade in $(GRADES); do \
	  echo "=== sign-off at grade $$grade"; \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || failed=$$((failed + 1)); \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAILED: $$check"; }; \
	done; \
	for grade in $(GRADES); do for check in $(GRADE_CHECKS); do \
	  echo "=== $$check at grade $$grade"; \
	  $(MAKE) --no-print-directory $$check GRADE=$$grade || { failed=$$((failed + 1)); echo "FAILED: $$check at grade $$grade"; }; \
	done; done; \
	test $$failed -eq 0

signoff-grade: $(SIGNOFF_FILES) $(BUILD)/views/done
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(basename $(notdir $(CONFIG)))

views: $(BUILD)/views/done
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
power: $(BUILD)/6_power.odb
final: $(BUILD)/6_final.odb

# CONTINUOUS INTEGRATION
# Coverage and mutants run in CI from the first bench that passed.
CI_MUTANTS := ,coverage,mutants
CI_STEPS := signoff-ci synth place equiv early flowcheck lanes slot-order hreset-split signoff-ci-mac12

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
