# Upstream frame reassembly block

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

BUILD   := build
SIGNOFF := signoff run signoff/ufr.toml
THREADS ?= 8

json_list = $(shell python3 -c 'import json;d=json.load(open("design.json"));print(" ".join($(1)))')
RTL_FILES   := $(call json_list,d["files"])
BENCH_FILES := $(call json_list,d["bench"]["files"])

# Tool commands and stage rules
include tools/tools.mk

# Protocol models, outside CI
include model/model.mk

.PHONY: all test ci lint bench-signoff mutants early check-floorplan check-floorplan-bad \
        route-signoff picture signoff clean

# Every result from committed files
all: gds views picture

# The test command, which CI runs
test: ci

ci: lint bench-signoff mutants synth equiv place early check-floorplan check-floorplan-bad \
    scan-flush scan-flush-bad final route-signoff equiv-layout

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
	$(SIGNOFF) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

# Run the mutant check of the sign-off command
mutants:
	$(SIGNOFF) --only mutants --out $(BUILD)/signoff/mutants

# Check constraints and taps on the placed design
early: $(BUILD)/pnr/4_place.def
	$(SIGNOFF) --early $(BUILD)/pnr/4_place.def --out $(BUILD)/signoff/early

# Hold the placed design to the floorplan, pin and scan targets
check-floorplan: $(BUILD)/pnr/3_scan.def $(BUILD)/pnr/4_place.def
	openroad -exit -no_init -threads 1 checks/floorplan_check.tcl \
	  2>&1 | tee $(BUILD)/pnr/floorplan_check.log | grep -E '^(PASS|FAIL|floorplan)'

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

# Judge the routed layout's wiring and slack with the sign-off command
route-signoff: $(BUILD)/pnr/final.def
	$(SIGNOFF) --only routing,slack --out $(BUILD)/signoff/route

# Draw the layout picture, and the small copy that the README shows
picture: $(BUILD)/pnr/final.def
	PICTURE_DEF=$(BUILD)/pnr/final.def QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl 2>&1 | tail -2
	convert $(BUILD)/pnr/final.png -resize 420x -colors 64 doc/layout.png

# Run the whole sign-off and the project's own measurements, outside CI
signoff: all
	status=0; $(SIGNOFF) || status=1; $(MAKE) --no-print-directory checks || status=1; exit $$status

clean:
	rm -rf $(BUILD)/*
