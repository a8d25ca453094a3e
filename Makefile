# Upstream frame reassembly block

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

BUILD   := build
SIGNOFF_FLAGS ?=
THREADS ?= 8

# Grade: 1410 for 1.41 GHz (the default), or 1500 for 1.5 GHz. Each grade
# has its own sign-off configuration, design description, constraints and
# build folders. Both take the outline of the floorplan script and the pins
# of release 1.1's layout.
GRADE ?= 1410
ifeq ($(GRADE),1410)
CONFIG       := ufr
DESIGN_JSON  := design.json
SDC_STEM     := ufr
GRADE_DIR    := $(BUILD)
SIGNOFF_OUT  := $(BUILD)/signoff
PICTURE_PNG  := doc/layout.png
BENCH_CHECKS := lock,design,bench,coverage
else ifeq ($(GRADE),1500)
CONFIG       := ufr_1500
DESIGN_JSON  := design_1500.json
SDC_STEM     := ufr_1500
GRADE_DIR    := $(BUILD)/g1500
SIGNOFF_OUT  := $(GRADE_DIR)/signoff
PICTURE_PNG  := doc/layout_1500.png
BENCH_CHECKS := lock,design,bench
else
$(error GRADE is 1410 or 1500)
endif
SIGNOFF     := signoff run signoff/$(CONFIG).toml
FUNC_SDC    := constraints/$(SDC_STEM)_func.sdc
SHIFT_SDC   := constraints/$(SDC_STEM)_shift.sdc
CHECKS_DIR  := $(GRADE_DIR)/checks
HANDOFF_DIR := $(GRADE_DIR)/handoff
SCAN_DIR    := $(GRADE_DIR)/scan

json_list = $(shell python3 -c 'import json;d=json.load(open("$(DESIGN_JSON)"));print(" ".join($(1)))')
RTL_FILES   := $(call json_list,d["files"])
BENCH_FILES := $(call json_list,d["bench"]["files"])
CORE_PERIOD := $(call json_list,[str(c["period_ns"]) for c in d["clocks"] if c["port"] == "clk_core_i"])

# Tool commands and stage rules
include tools/tools.mk

# Protocol models, outside CI
include model/model.mk

.PHONY: all build test ci ci-grade lint bench-signoff mutants early check-floorplan check-floorplan-bad \
        route-signoff picture handoff check-handoff \
        check-handoff-bad signoff clean

# Every result of both grades from committed files
all: build
ifeq ($(GRADE),1410)
	$(MAKE) --no-print-directory build GRADE=1500
endif

# The results of one grade, the synthesized netlist that the sign-off compares with included
build: synth gds views picture handoff

# The test command, which CI runs
test: ci

ci: lint bench-signoff sim-gating-bad mutants synth equiv place early check-floorplan \
    check-floorplan-bad scan-flush scan-flush-bad final route-signoff equiv-layout
	$(MAKE) --no-print-directory ci-grade GRADE=1500

# The 1.5 GHz grade in CI: its bench, synthesis, layout through detailed
# routing with the sign-off routing, slack and frozen checks, and its
# equivalence
ci-grade: bench-signoff synth equiv place early check-floorplan scan-flush final route-signoff \
    equiv-layout

# Lint the RTL with the memory and clock gate models
lint:
	@mkdir -p $(BUILD)
	@echo "lint: $(words $(RTL_FILES)) files"
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module ufr \
	  $(RTL_FILES) $(wildcard tb/models/*.v) > $(BUILD)/lint.log 2>&1 || true
	@grep -E '^%(Error|Warning)' $(BUILD)/lint.log | grep -v 'awprot\|arprot\|scan_in_i' || true
	@! grep -q '^%Error' $(BUILD)/lint.log

# Run the lock, design, bench and coverage checks of the sign-off command
bench-signoff:
	$(SIGNOFF) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/bench

# Run the mutant check of the sign-off command
mutants:
	$(SIGNOFF) --only mutants --out $(SIGNOFF_OUT)/mutants

# Check constraints and taps on the placed design
early: $(STAGE_DIR)/4_place.def
	$(SIGNOFF) --early $(STAGE_DIR)/4_place.def --out $(SIGNOFF_OUT)/early

# Hold the placed design to the floorplan, pin and scan targets
check-floorplan: $(STAGE_DIR)/3_scan.def $(STAGE_DIR)/4_place.def
	FP_FLOORPLAN_DEF=$(STAGE_DIR)/3_scan.def FP_PLACED_DEF=$(STAGE_DIR)/4_place.def \
	  openroad -exit -no_init -threads 1 checks/floorplan_check.tcl \
	  2>&1 | tee $(STAGE_DIR)/floorplan_check.log | grep -E '^(PASS|FAIL|floorplan)'

# Show the check failing on its bad case
check-floorplan-bad:
	@mkdir -p $(BUILD)/pnr
	@echo "floorplan check on tests/cases/floorplan_bad, expecting failures"
	! FP_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  FP_FLOORPLAN_DEF=tests/cases/floorplan_bad/bad.def \
	  FP_PLACED_DEF=tests/cases/floorplan_bad/bad.def \
	  openroad -exit -no_init -threads 1 checks/floorplan_check.tcl \
	  > $(BUILD)/pnr/floorplan_bad.log 2>&1
	grep -q '^FAIL  pins on their sides' $(BUILD)/pnr/floorplan_bad.log
	grep -q '^FAIL  macro orientations' $(BUILD)/pnr/floorplan_bad.log
	grep -q '^FAIL  one clock domain a chain' $(BUILD)/pnr/floorplan_bad.log
	grep -q '^FAIL  top routing layer setting' $(BUILD)/pnr/floorplan_bad.log
	@echo "floorplan check failed on its bad case as expected"

# Judge the routed layout's wiring, slack and kept pins and outline with the sign-off command
route-signoff: $(PNR_DIR)/final.def $(FROZEN_START)
	$(SIGNOFF) --only routing,slack,frozen --out $(SIGNOFF_OUT)/route

# Draw the layout picture, and the small copy that the README shows
picture: $(PNR_DIR)/final.def
	PICTURE_DEF=$(PNR_DIR)/final.def QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl 2>&1 | tail -2
	convert $(PNR_DIR)/final.png -resize 420x -colors 64 -strip $(PICTURE_PNG)

# Hand-off to the chip

HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
HANDOFF_MODES  := func shift

# Name the commit of the layout and its views when they were built at another one
LAYOUT_COMMIT ?= $(HANDOFF_COMMIT)

HANDOFF_LAYOUT  := ufr.gds ufr.lef ufr.v ufr_scan_chains.txt \
  $(foreach corner,$(VIEW_CORNERS),ufr_$(corner).lib ufr_$(corner).spef)
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),ufr_$(mode)_$(corner).sdc))
HANDOFF_WANTED  := lane_report_SS lane_report_FF idle_power_TT idle_power_SS
HANDOFF_REPORTS := $(patsubst $(CHECKS_DIR)/logs/%.log,%.txt,\
  $(wildcard $(foreach report,$(HANDOFF_WANTED),$(CHECKS_DIR)/logs/$(report).log)))
HANDOFF_MISSING := $(filter-out $(HANDOFF_REPORTS),$(addsuffix .txt,$(HANDOFF_WANTED)))
HANDOFF_FILES   := $(HANDOFF_LAYOUT) $(HANDOFF_SDC) $(HANDOFF_REPORTS)

handoff: $(HANDOFF_DIR)/manifest.txt

.PRECIOUS: $(PNR_DIR)/views/ufr_func_%.sdc $(PNR_DIR)/views/ufr_shift_%.sdc

# Resolve each mode's port budgets at each corner into constraints that stand alone
handoff_sdc_inputs := $(PNR_DIR)/final.v flow/handoff_sdc.tcl flow/common.tcl /opt/signoff/sdc.tcl
define handoff_sdc
	@echo "handoff: $(1) constraints at the $* corner"
	RESULTS_DIR=$(PNR_DIR) VIEW_CORNER=$* VIEW_MODE=$(1) SDC_STEM=$(SDC_STEM) FLOW_HOME=$(FLOW_HOME) \
	  HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
	  openroad -exit -no_init -threads $(THREADS) flow/handoff_sdc.tcl \
	  2>&1 | tee $(PNR_DIR)/handoff_$(1)_$*.log | grep -E '^(clk_|wrote|Error)'
endef

$(PNR_DIR)/views/ufr_func_%.sdc: $(handoff_sdc_inputs) $(PNR_DIR)/views/ufr_%.spef $(FUNC_SDC)
	$(call handoff_sdc,func)

$(PNR_DIR)/views/ufr_shift_%.sdc: $(handoff_sdc_inputs) $(PNR_DIR)/views/ufr_%.spef $(SHIFT_SDC)
	$(call handoff_sdc,shift)

# Copy the layout and its views
$(HANDOFF_DIR)/ufr.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp -f $< $@

$(HANDOFF_DIR)/ufr.v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp -f $< $@

$(HANDOFF_DIR)/ufr%: $(PNR_DIR)/views/ufr%
	@mkdir -p $(@D)
	cp -f $< $@

# Name the ports of each chain in the chain description
$(HANDOFF_DIR)/ufr_scan_chains.txt: $(STAGE_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	sed -E -e 's/^chain ([0-9]+) /chain \1 scan_in_i[\1] scan_out_o[\1] /' \
	  -e 's/^# chain N domain/# chain N scan_in_i[N] scan_out_o[N] domain/' $< > $@

# Keep a report's results and figures without the banner and messages of its session
$(HANDOFF_DIR)/%.txt: $(CHECKS_DIR)/logs/%.log
	@mkdir -p $(@D)
	grep -Ev '^(\[|OpenROAD |Features included|This program is licensed|Components of this program)' $< > $@

# List every file with the commit it came from and its hash
# A constraint file names its commit in its header, and a report in the
# figures file of its session.
handoff_line = echo "$(1) $(2) $$(sha256sum < $(HANDOFF_DIR)/$(1) | cut -d' ' -f1)";

$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) FORCE
	@{ echo "# file commit sha256"; \
	  $(foreach file,$(HANDOFF_LAYOUT),$(call handoff_line,$(file),$(LAYOUT_COMMIT))) \
	  $(foreach file,$(HANDOFF_SDC),$(call handoff_line,$(file),$$(sed -n 's/^# Written at commit \([^ ]*\) .*/\1/p' \
	    $(HANDOFF_DIR)/$(file) | grep . || echo unknown))) \
	  $(foreach file,$(HANDOFF_REPORTS),$(call handoff_line,$(file),$$(awk 'NR == 1 {sub(/:.*/, "", $$3); print $$3}' \
	    $(CHECKS_DIR)/figures/$(basename $(file)).txt 2>/dev/null || echo unknown))) \
	  $(foreach file,$(HANDOFF_MISSING),echo "# $(file) not gathered: make checks writes it";) \
	} > $@.new
	mv $@.new $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), $(words $(HANDOFF_MISSING)) reports missing"

# Hand-off read-back

HANDOFF_CHECK_CORNERS := SS FF
corner_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
handoff_check_env = CHECK_COMMIT=$(CHECK_COMMIT) FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_SDC=$(FUNC_SDC)
handoff_views := $(HANDOFF_DIR)/ufr.lef \
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_DIR)/ufr_$(call corner_view,$(corner)).lib \
    $(HANDOFF_DIR)/ufr_func_$(call corner_view,$(corner)).sdc)

# Time the routed layout at a corner, as the views' reference
$(CHECKS_DIR)/figures/handoff_layout_%.txt: $(LAYOUT_DEF) $(PNR_DIR)/views/ufr_slow.spef $(PNR_DIR)/views/ufr_fast.spef \
    checks/handoff_readback.tcl checks/common.tcl $(FUNC_SDC)
	@mkdir -p $(CHECKS_DIR)/logs
	@echo "handoff: layout timing at $* on $(LAYOUT_DEF)"
	$(handoff_check_env) CHECKS_DIR=$(CHECKS_DIR) READBACK_SIDE=layout CORNER=$* LAYOUT_DEF=$(LAYOUT_DEF) \
	  LAYOUT_SPEF=$(PNR_DIR)/views/ufr_$(call corner_view,$*).spef $(check_session) checks/handoff_readback.tcl \
	  2>&1 | tee $(CHECKS_DIR)/logs/handoff_layout_$*.log | $(check_lines) || { rm -f $@; exit 1; }

check-handoff: $(handoff_views) $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(CHECKS_DIR)/figures/handoff_layout_$(corner).txt)
	@status=0; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  echo "handoff: views read back at $$corner"; \
	  $(handoff_check_env) CHECKS_DIR=$(CHECKS_DIR) READBACK_SIDE=views CORNER=$$corner \
	    $(check_session) checks/handoff_readback.tcl \
	    2>&1 | tee $(CHECKS_DIR)/logs/handoff_readback_$$corner.log | $(check_lines) || status=1; \
	done; \
	exit $$status

# Make every clock-to-output arc of the fast view a tenth slower, then give
# the fast view's core clock a minimum period 1 ps over the clock's period
check-handoff-bad: $(handoff_views) $(CHECKS_DIR)/figures/handoff_layout_FF.txt
	@mkdir -p $(CASES_DIR)/handoff_bad
	@echo "handoff: fast view with slower clock-to-output, expecting a failure"
	python3 tests/cases/handoff_bad/scale_clock_to_output.py $(HANDOFF_DIR)/ufr_fast.lib \
	  $(CASES_DIR)/handoff_bad/ufr_fast.lib 1.1
	! $(handoff_check_env) CHECKS_DIR=$(CASES_DIR)/handoff_bad READBACK_SIDE=views CORNER=FF \
	  HANDOFF_LIB=$(CASES_DIR)/handoff_bad/ufr_fast.lib READBACK_LAYOUT=$(CHECKS_DIR)/figures/handoff_layout_FF.txt \
	  $(check_session) checks/handoff_readback.tcl > $(CASES_DIR)/handoff_bad/readback.log 2>&1
	grep -E '^FAIL' $(CASES_DIR)/handoff_bad/readback.log
	grep -q '^FAIL  pb_\*_o latest clock-to-output at FF' $(CASES_DIR)/handoff_bad/readback.log
	grep -q '^FAIL  pb_\*_o earliest clock-to-output at FF' $(CASES_DIR)/handoff_bad/readback.log
	@echo "handoff: fast view whose core clock needs 1 ps more than its period, expecting a failure"
	python3 tests/cases/handoff_bad/raise_minimum_period.py $(HANDOFF_DIR)/ufr_fast.lib \
	  $(CASES_DIR)/handoff_bad/ufr_fast_period.lib clk_core_i $$(awk '/create_clock/ && /clk_core_i/ {for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) + 1}' $(HANDOFF_DIR)/ufr_func_fast.sdc)
	! $(handoff_check_env) CHECKS_DIR=$(CASES_DIR)/handoff_bad READBACK_SIDE=views CORNER=FF \
	  HANDOFF_LIB=$(CASES_DIR)/handoff_bad/ufr_fast_period.lib READBACK_LAYOUT=$(CHECKS_DIR)/figures/handoff_layout_FF.txt \
	  $(check_session) checks/handoff_readback.tcl > $(CASES_DIR)/handoff_bad/readback_period.log 2>&1
	grep -E '^FAIL' $(CASES_DIR)/handoff_bad/readback_period.log
	grep -q '^FAIL  clk_core_i minimum period in the view at FF' $(CASES_DIR)/handoff_bad/readback_period.log
	@echo "hand-off read-back failed on its bad views as expected"

# Run the grade's whole sign-off, its own measurements and the hand-off read-back, outside CI;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. make signoff signs off the 1.41 GHz grade,
# make signoff GRADE=1500 the 1.5 GHz grade.
signoff: build
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory handoff check-handoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
