# Tool commands: synthesis, layout stages, simulation and equivalence

FLOW_HOME     ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
DESC_ENTRIES  ?= 24
SEED          ?= 1

# The 1.41 GHz grade
SYN_1410_DIR := $(BUILD)/syn
PNR_1410_DIR := $(BUILD)/pnr

# The 1.5 GHz grade
SYN_1500_DIR := $(BUILD)/g1500/syn
PNR_1500_DIR := $(BUILD)/g1500/pnr

# The grade that GRADE selects: its synthesis and its layout folder. The
# sign-off's frozen check compares the final layout with its own floorplan,
# whose pins are copied from release 1.1's layout (PIN_DEF).
ifeq ($(GRADE),1500)
SYN_DIR      := $(SYN_1500_DIR)
PNR_DIR      := $(PNR_1500_DIR)
else
SYN_DIR      := $(SYN_1410_DIR)
PNR_DIR      := $(PNR_1410_DIR)
endif
STAGE_DIR    := $(PNR_DIR)
FROZEN_START := $(PNR_DIR)/3_scan.def
PIN_DEF      := flow/pins_release_1_1.def
SIM_DIR := $(BUILD)/sim

.PHONY: synth synth-small equiv equiv-layout FORCE

FORCE:

# Content stamps

# A stamp holds the hashes of its inputs and the words that steer a step.
# It is rewritten only when they change, so a fresh checkout, whose files
# all have new dates, reruns nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis

SYN_SCRIPT := tools/synth.tcl
SYN_INPUTS := $(RTL_FILES) $(SYN_SCRIPT) constraints/ufr_func.sdc /opt/signoff/sdc.tcl

synth: $(SYN_DIR)/ufr.v

# Synthesize at the smallest accepted queue depth, for the size comparison
synth-small: $(SYN_1410_DIR)/desc8/run/ufr.v

$(SYN_1410_DIR)/ufr.v: $(SYN_1410_DIR)/run/ufr.v
	cp -p $< $@

$(SYN_1410_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYN_INPUTS),DESC_ENTRIES=$(DESC_ENTRIES))

$(SYN_1410_DIR)/run/ufr.v: $(SYN_1410_DIR)/inputs.sha256
	@echo "synth: DESC_ENTRIES=$(DESC_ENTRIES), $(THREADS) threads"
	ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) gatesyn --run-record $(SYN_1410_DIR)/run.json \
	  $(SYN_SCRIPT) $(SYN_1410_DIR)/run $(DESC_ENTRIES) $(THREADS) $(RTL_FILES) \
	  2>&1 | tee $(SYN_1410_DIR)/synth.log | grep -E '^synth:|FLOW-04[0-2]|ERROR'

.PRECIOUS: $(SYN_1410_DIR)/desc%/inputs.sha256 $(SYN_1410_DIR)/desc%/run/ufr.v

$(SYN_1410_DIR)/desc%/inputs.sha256: FORCE
	$(call content_stamp,$(SYN_INPUTS),DESC_ENTRIES=$*)

$(SYN_1410_DIR)/desc%/run/ufr.v: $(SYN_1410_DIR)/desc%/inputs.sha256
	@echo "synth: DESC_ENTRIES=$*, $(THREADS) threads"
	ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) gatesyn --run-record $(SYN_1410_DIR)/desc$*/run.json \
	  $(SYN_SCRIPT) $(SYN_1410_DIR)/desc$*/run $* $(THREADS) $(RTL_FILES) \
	  2>&1 | tee $(SYN_1410_DIR)/desc$*/synth.log | grep -E '^synth:|FLOW-04[0-2]|ERROR'

# Synthesize the RTL at the 1.5 GHz grade's clocks
SYN_1500_SDC := constraints/ufr_1500_func.sdc

$(SYN_1500_DIR)/ufr.v: $(SYN_1500_DIR)/run/ufr.v
	cp -p $< $@

$(SYN_1500_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(SYN_SCRIPT) $(SYN_1500_SDC) /opt/signoff/sdc.tcl,DESC_ENTRIES=$(DESC_ENTRIES) SYN_SDC=$(SYN_1500_SDC))

$(SYN_1500_DIR)/run/ufr.v: $(SYN_1500_DIR)/inputs.sha256
	@echo "synth: 1.5 GHz grade, DESC_ENTRIES=$(DESC_ENTRIES), $(THREADS) threads"
	SYN_SDC=$(SYN_1500_SDC) ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) gatesyn --run-record $(SYN_1500_DIR)/run.json \
	  $(SYN_SCRIPT) $(SYN_1500_DIR)/run $(DESC_ENTRIES) $(THREADS) $(RTL_FILES) \
	  2>&1 | tee $(SYN_1500_DIR)/synth.log | grep -E '^synth:|FLOW-04[0-2]|ERROR'

# Equivalence

# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real synthesis folder on inputs one level
# below. All four clocks are listed, so the control rule is turned off, and
# the resets are named so that registers are compared from their reset
# state.
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeram_256x64,$(ASAP7_LIB_DIR)/$(memory).lib)
EQUIV_LIST   := $(shell printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')
EQUIV_BUDGET := 3600

# Write an equivalence job: folder, netlist, extra lines
define equiv_job
	@{ echo "input_paths:"; \
	   echo "  - ['$(1)/ref.v', '$(1)/ref.v.boxes']"; \
	   echo "  - ['$(1)/$(2)', '$(1)/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'ufr'"; \
	   echo "verilog_design2_top: 'ufr'"; \
	   echo "liberty_files: [$(EQUIV_LIST)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core_i', 'clk_ctrl_i', 'lane0_clk_i', 'lane1_clk_i']"; \
	   echo "control_rule: off"; \
	   echo "reset: {rst_core_ni: 0, rst_ctrl_ni: 0, rst_lane0_ni: 0, rst_lane1_ni: 0}"; \
	   echo "reset_cycles: 8"; \
	   echo "hints: ['run/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	   echo "report_json: '$(basename $(@F)).json'"; \
	   $(3) \
	 } > $@.yaml
endef

equiv: $(SYN_DIR)/equiv.pass

$(SYN_DIR)/equiv.pass: $(SYN_DIR)/run/ufr.v
	$(call equiv_job,run,ufr.v,)
	@echo "equiv: synthesized netlist against the RTL"
	cd $(realpath $(SYN_DIR)) && eqcheck --config equiv.pass.yaml > equiv.log 2>&1 \
	  || { tail -20 equiv.log; exit 1; }
	@grep -m1 'Verdict' $(SYN_DIR)/equiv.log
	touch $@

# The routed netlist has scan chains, so scan_out_o is taken off both
# designs and the shift enable is held at 0
LAYOUT_NETLIST ?= $(PNR_DIR)/final.v

equiv-layout: $(SYN_DIR)/equiv_layout.pass

$(SYN_DIR)/equiv_layout.pass: $(LAYOUT_NETLIST) $(SYN_DIR)/run/ufr.v
	@mkdir -p $(SYN_DIR)/layout
	ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) gatesyn ref --top ufr --remove-port scan_out_o \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(SYN_DIR)/layout/ref.v $(RTL_FILES)
	perl -0pe 's/,\s*scan_out_o\b//; s/\boutput(\s*\[15:0\]\s*)scan_out_o\s*;/wire$$1scan_out_o;/' \
	  $(LAYOUT_NETLIST) > $(SYN_DIR)/layout/ufr.v
	$(call equiv_job,layout,ufr.v,echo "constants: {scan_en_i: 0}";)
	@echo "equiv: routed netlist against the RTL"
	cd $(realpath $(SYN_DIR)) && eqcheck --config equiv_layout.pass.yaml > equiv_layout.log 2>&1 \
	  || { tail -20 equiv_layout.log; exit 1; }
	@grep -m1 'Verdict' $(SYN_DIR)/equiv_layout.log
	touch $@

# Layout stages

# Each stage is a script flow/SCRIPT.tcl that reads the result of the stage
# before it from RESULTS_DIR and writes RESULT.odb there. The router runs it
# with a pinned thread count, and it reruns when the content of a script,
# the files it sources, the constraints or the earlier result changes.
LAYOUT_COMMON := flow/common.tcl constraints/ufr_flow.sdc constraints/ufr_func.sdc

# Files that a stage sources beside its own script
LAYOUT_EXTRA_place  := flow/scan_stitch.tcl
LAYOUT_EXTRA_cts    := flow/corners.tcl flow/vt_swap.tcl
LAYOUT_EXTRA_route  := flow/corners.tcl flow/vt_swap.tcl
LAYOUT_EXTRA_clock_pad := flow/corners.tcl flow/changes.tcl flow/vt_swap.tcl
LAYOUT_EXTRA_eco    := flow/corners.tcl flow/vt_swap.tcl flow/changes.tcl
LAYOUT_EXTRA_finish := flow/corners.tcl flow/vt_swap.tcl

# Run a stage: script, result, inputs, results folder, netlist, further settings
define layout_stage
$(4)/$(2).sha256: FORCE $(3)
	$$(call content_stamp,flow/$(1).tcl $(LAYOUT_EXTRA_$(1)) $(LAYOUT_COMMON) $(3),THREADS=$(THREADS) $(6))

$(4)/$(2).odb: $(4)/$(2).sha256
	@echo "layout: $(1) -> $(4)/$(2)"
	RESULTS_DIR=$(4) NETLIST=$(5) SDC_FILE=constraints/ufr_flow.sdc \
	  THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(6) \
	  laypnr -threads $(THREADS) -no_splash -exit flow/$(1).tcl \
	  2>&1 | tee $(4)/$(2).log | grep -Ei '^(wrote|error|pins|eco:|pad:|[a-z_]+: setup|router violations)'
endef

# The 1.41 GHz grade: its netlist through every stage, in the outline of
# the floorplan script and with the pins of release 1.1's layout
LAYOUT_STAGES := pdn:2_pdn scan_swap:3_scan place:4_place cts:5_cts route:6_route

$(eval $(call layout_stage,floorplan,1_floorplan,$(SYN_1410_DIR)/ufr.v $(PIN_DEF),$(PNR_1410_DIR),$(SYN_1410_DIR)/ufr.v,PIN_DEF=$(PIN_DEF)))
layout_previous = $(PNR_1410_DIR)/1_floorplan.odb
$(foreach stage,$(LAYOUT_STAGES),\
  $(eval $(call layout_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(layout_previous),$(PNR_1410_DIR),$(SYN_1410_DIR)/ufr.v))\
  $(eval layout_previous = $(PNR_1410_DIR)/$(word 2,$(subst :, ,$(stage))).odb))

# The clock pads on the routed layout (flow/clock_pad.tcl): a buffer after
# the driver of each core clock net whose registers are all clocked before
# PAD_FLOOR ps and none after PAD_CEILING ps at the slow corner
LAYOUT_PAD_SETTINGS := PAD_FLOOR=305 PAD_CEILING=335 PAD_CELL=BUFx4_ASAP7_75t_L

$(eval $(call layout_stage,clock_pad,6_pad,$(PNR_1410_DIR)/6_route.odb,$(PNR_1410_DIR),$(SYN_1410_DIR)/ufr.v,$(LAYOUT_PAD_SETTINGS)))
$(eval $(call layout_stage,eco,6_eco,$(PNR_1410_DIR)/6_pad.odb,$(PNR_1410_DIR),$(SYN_1410_DIR)/ufr.v,ECO_INPUT=6_pad))
$(eval $(call layout_stage,finish,final,$(PNR_1410_DIR)/6_eco.odb,$(PNR_1410_DIR),$(SYN_1410_DIR)/ufr.v))

# The 1.5 GHz grade: its netlist through every stage, in the outline of the
# floorplan script and with the pins of release 1.1's layout
include tools/grade.mk

# The scan, placement and final stages also write a DEF beside their
# database, the final stage also the netlist and the abstract
$(PNR_1410_DIR)/3_scan.def: $(PNR_1410_DIR)/3_scan.odb ;
$(PNR_1410_DIR)/4_place.def: $(PNR_1410_DIR)/4_place.odb ;
$(PNR_1410_DIR)/final.def $(PNR_1410_DIR)/final.v $(PNR_1410_DIR)/views/ufr.lef: $(PNR_1410_DIR)/final.odb ;

# GDS merge in KLayout, with the platform's layer map and the kit's cell layouts
LAYOUT_MACROS := fakeram_256x128 fakeram7_256x32 fakeram_256x64

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/stream.py
	@echo "layout: final.def -> final.gds"
	klayout -zz -r flow/stream.py -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ \
	  -rd platform_dir=$(FLOW_HOME)/platforms/asap7 -rd macros="$(LAYOUT_MACROS)" \
	  2>&1 | tee $(PNR_DIR)/final_gds.log | grep -E '^(read|copied|cells|wrote)'

# Hand-off timing views, each corner and mode in a session of its own
VIEW_CORNERS := slow typical fast
VIEW_INPUTS  := $(PNR_DIR)/final.odb flow/views.tcl flow/common.tcl tools/views_setup.tcl $(FUNC_SDC) $(SHIFT_SDC)
VIEW_FILES   := $(foreach corner,$(VIEW_CORNERS),$(PNR_DIR)/views/ufr_$(corner).lib $(PNR_DIR)/views/ufr_$(corner).spef) \
  $(PNR_DIR)/views/ufr_func.sdc $(PNR_DIR)/views/ufr_shift.sdc $(PNR_DIR)/views/ufr.lef

# Run the view script for a corner and a mode
define view_session
	@mkdir -p $(PNR_DIR)/views
	@echo "layout: views, $(2) mode at the $(1) corner"
	RESULTS_DIR=$(PNR_DIR) VIEW_CORNER=$(1) VIEW_MODE=$(2) SDC_STEM=$(SDC_STEM) FLOW_HOME=$(FLOW_HOME) \
	  VIEW_SETUP=tools/views_setup.tcl laypnr -threads $(THREADS) -no_splash -exit flow/views.tcl \
	  2>&1 | tee $(PNR_DIR)/views_$(2)_$(1).log | grep -Ei '^(wrote|error)'
endef

$(PNR_DIR)/views/ufr_%.lib: $(VIEW_INPUTS)
	$(call view_session,$*,func)

$(PNR_DIR)/views/ufr_%.spef: $(PNR_DIR)/views/ufr_%.lib ;
$(PNR_DIR)/views/ufr_func.sdc: $(PNR_DIR)/views/ufr_slow.lib ;

$(PNR_DIR)/views/ufr_shift.sdc: $(VIEW_INPUTS)
	$(call view_session,slow,shift)

.PHONY: floorplan place cts route final gds views
floorplan: $(STAGE_DIR)/1_floorplan.odb
place: $(STAGE_DIR)/4_place.def
cts: $(STAGE_DIR)/5_cts.odb
route: $(STAGE_DIR)/6_route.odb
final: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds
views: $(VIEW_FILES)

# Simulation

# Run one test of the testbench in the simulator: make sim-TEST [SEED=N]
SIM_FILES := $(RTL_FILES) $(wildcard tb/models/*.v) $(BENCH_FILES)

sim-%: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	@echo "sim: test $*, seed $(SEED)"
	poppy sim --timescale 1ns/1ps --top ufr_tb --seed $(SEED) $(SIM_FILES) +test=$* \
	  2>&1 | tee $(SIM_DIR)/$*.log | tail -5

# Show the root gate assertions failing on a copy of the top whose pipe
# gate wakes only when a word is already in S0
GATING_BAD_DIR := $(BUILD)/cases/gating_bad

sim-gating-bad: $(SIM_FILES) tests/cases/gating_bad/make_bad.sh
	@mkdir -p $(GATING_BAD_DIR)
	@echo "sim: gaps on a top whose pipe gate wakes late, expecting assertion failures"
	sh tests/cases/gating_bad/make_bad.sh rtl/ufr.sv $(GATING_BAD_DIR)/ufr.sv
	! poppy sim --timescale 1ns/1ps --top ufr_tb --seed $(SEED) \
	  $(filter-out rtl/ufr.sv,$(SIM_FILES)) $(GATING_BAD_DIR)/ufr.sv +test=gaps \
	  > $(GATING_BAD_DIR)/sim.log 2>&1
	grep -A1 'concurrent assertion failed' $(GATING_BAD_DIR)/sim.log | grep -m1 'dut.pipe_clocked'
	@echo "root gate assertions failed on the bad case as expected"

# Further rules: scan shift simulation and the project's own measurements
-include tools/scan.mk
-include tools/checks.mk
