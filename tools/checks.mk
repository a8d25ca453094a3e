# Measurement scripts of the project

CHECKS_DIR     ?= $(BUILD)/checks
CASES_DIR      := $(CHECKS_DIR)/cases
LAYOUT_DEF     ?= $(PNR_DIR)/final.def
XRESET_NETLIST ?= $(SYN_DIR)/ufr.v
CHECK_COMMIT   := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
CHECK_THREADS  := 4

CHECK_LIBS    := $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
MEMORY_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v
XRESET_TB     := tb/xreset/ufr_xreset_tb.sv
ACTIVITY_TB   := tb/power/ufr_activity_tb.sv
ACTIVITY_DIR  := $(CHECKS_DIR)/activity

# An empty LAYOUT_SPEF on the command line estimates parasitics from placement
check_env = CHECK_COMMIT=$(CHECK_COMMIT) CHECKS_DIR=$(CHECKS_DIR) FLOW_HOME=$(FLOW_HOME) LAYOUT_SDC=$(FUNC_SDC) LAYOUT_VIEWS=$(PNR_DIR)/views \
  $(if $(filter undefined,$(origin LAYOUT_SPEF)),,LAYOUT_SPEF="$(LAYOUT_SPEF)")
check_session = openroad -exit -no_init -threads $(CHECK_THREADS)
check_lines = grep --line-buffered -E '^(PASS|FAIL|note|figure|reading|lane|clk_|idle|full|highest|cells|core|utilization|  )'

.PHONY: checks checks-bad check-xreset check-xreset-bad check-lanes check-lanes-bad check-clocks \
  check-clocks-bad check-idle-power check-idle-power-bad check-vt-share check-vt-share-bad \
  check-utilization check-utilization-bad

# Run every measurement, each to its end, and fail if any missed
CHECK_TARGETS := check-xreset check-lanes check-clocks check-idle-power check-vt-share check-utilization

checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "checks: figures in $(CHECKS_DIR)/figures.txt"; \
	if [ -n "$$failed" ]; then echo "checks: missed in$$failed"; exit 1; fi; \
	echo "checks: all passed"

# Show every measurement failing on its bad case
checks-bad:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target-bad || failed="$$failed $$target-bad"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-bad: did not fail as expected in$$failed"; exit 1; fi; \
	echo "checks-bad: every check failed on its bad case"

# Figures

# Gather the figures files of every session into one
gather_figures = cat $(CHECKS_DIR)/figures/*.txt > $(CHECKS_DIR)/figures.txt.new && \
  mv $(CHECKS_DIR)/figures.txt.new $(CHECKS_DIR)/figures.txt

# Cell models

# Models are written from the kit's Liberty for the cells that a netlist
# uses. The kit's Verilog models update their flops in the active region,
# which races with flops behind a clock gate in a netlist without delays.
define cell_models
	@mkdir -p $(@D)
	@echo "models: cells of $(1) from $(words $(CHECK_LIBS)) Liberty files"
	@python3 checks/cell_models.py -o $@ --netlist $(1) \
	  --skip fakeram_256x128 --skip fakeram7_256x32 --skip fakeram_256x64 $(CHECK_LIBS)
endef

$(CHECKS_DIR)/models/synthesized.v: $(XRESET_NETLIST) checks/cell_models.py
	$(call cell_models,$(XRESET_NETLIST))

$(CHECKS_DIR)/models/layout.v: $(LAYOUT_NETLIST) checks/cell_models.py
	$(call cell_models,$(LAYOUT_NETLIST))

# Four-state reset check

# Run the reset testbench in four states and keep its figure: name, input, files
define xreset_run
	echo "xreset: $(1) on $(words $(3)) files"; \
	{ poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top ufr_xreset_tb --seed $(SEED) \
	  $(3) $(XRESET_TB) 2>&1 || echo "xreset: the simulator ended with an error"; } \
	  | tee $(CHECKS_DIR)/xreset/$(1).log | grep --line-buffered -E '^(xreset|XRESET)' || true; \
	grep -q '^XRESET PASS' $(CHECKS_DIR)/xreset/$(1).log || status=1; \
	awk -v run=$(CHECK_COMMIT):$(2) \
	  '/^FIGURE xreset_unknown_samples/ {print "xreset_$(1)_unknown_samples", $$3, run}' \
	  $(CHECKS_DIR)/xreset/$(1).log > $(CHECKS_DIR)/figures/xreset_$(1).txt
endef

check-xreset: $(CHECKS_DIR)/models/synthesized.v
	@mkdir -p $(CHECKS_DIR)/xreset $(CHECKS_DIR)/figures
	@status=0; \
	$(call xreset_run,rtl,rtl,$(RTL_FILES) $(wildcard tb/models/*.v)); \
	$(call xreset_run,netlist,$(XRESET_NETLIST),$(CHECKS_DIR)/models/synthesized.v $(XRESET_NETLIST) $(MEMORY_MODELS)); \
	$(gather_figures); \
	exit $$status

# Take the reset of the write response valid out of a copy of the RTL
check-xreset-bad:
	@echo "xreset: RTL copy with one reset removed, expecting a failure"
	sh tests/cases/xreset_bad/make_bad.sh $(CASES_DIR)/xreset_bad $(RTL_FILES)
	! poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top ufr_xreset_tb --seed $(SEED) \
	  -f $(CASES_DIR)/xreset_bad/files.f $(wildcard tb/models/*.v) $(XRESET_TB) \
	  > $(CASES_DIR)/xreset_bad/xreset.log 2>&1
	grep -E '^(xreset: s_axil|XRESET)' $(CASES_DIR)/xreset_bad/xreset.log
	grep -q '^xreset: s_axil_bvalid_o unknown' $(CASES_DIR)/xreset_bad/xreset.log
	grep -q '^XRESET FAIL' $(CASES_DIR)/xreset_bad/xreset.log
	@echo "xreset check failed on its bad case as expected"

# Lane and clock reports

check-lanes:
	@mkdir -p $(CHECKS_DIR)/logs
	@status=0; \
	for corner in SS FF; do \
	  echo "lanes: report at $$corner on $(LAYOUT_DEF)"; \
	  $(check_env) LAYOUT_DEF=$(LAYOUT_DEF) CORNER=$$corner $(check_session) checks/lane_report.tcl \
	    2>&1 | tee $(CHECKS_DIR)/logs/lane_report_$$corner.log | $(check_lines) || status=1; \
	done; \
	exit $$status

# Put delay cells in front of the clock pins of half of lane 0's capture flops
check-lanes-bad:
	@mkdir -p $(CASES_DIR)/lane_report_bad
	@echo "lanes: capture flops behind extra clock buffers, expecting a failure"
	LAYOUT_DEF=$(LAYOUT_DEF) BAD_DEF=$(CASES_DIR)/lane_report_bad/bad.def \
	  $(check_session) tests/cases/lane_report_bad/delay_capture_flops.tcl 2>&1 | grep -E '^(put|wrote)'
	! $(check_env) LAYOUT_DEF=$(CASES_DIR)/lane_report_bad/bad.def CORNER=SS \
	  CHECKS_DIR=$(CASES_DIR)/lane_report_bad $(check_session) checks/lane_report.tcl \
	  > $(CASES_DIR)/lane_report_bad/lane_report.log 2>&1
	grep -E '^FAIL' $(CASES_DIR)/lane_report_bad/lane_report.log
	grep -q '^FAIL  lane 0 rise insertion' $(CASES_DIR)/lane_report_bad/lane_report.log
	grep -q '^FAIL  lane 0 rise spread' $(CASES_DIR)/lane_report_bad/lane_report.log
	@echo "lane report failed on its bad case as expected"

check-clocks:
	@mkdir -p $(CHECKS_DIR)/logs
	@status=0; \
	for corner in SS FF; do \
	  echo "clocks: report at $$corner on $(LAYOUT_DEF)"; \
	  $(check_env) LAYOUT_DEF=$(LAYOUT_DEF) CORNER=$$corner $(check_session) checks/clock_report.tcl \
	    2>&1 | tee $(CHECKS_DIR)/logs/clock_report_$$corner.log | $(check_lines) || status=1; \
	done; \
	exit $$status

# Put delay cells in front of the clock pins of the block decoder's time registers
check-clocks-bad:
	@mkdir -p $(CASES_DIR)/clock_report_bad
	@echo "clocks: registers behind extra clock buffers, expecting a failure"
	LAYOUT_DEF=$(LAYOUT_DEF) BAD_DEF=$(CASES_DIR)/clock_report_bad/bad.def \
	  $(check_session) tests/cases/clock_report_bad/delay_registers.tcl 2>&1 | grep -E '^(put|wrote)'
	! $(check_env) LAYOUT_DEF=$(CASES_DIR)/clock_report_bad/bad.def CORNER=SS \
	  CHECKS_DIR=$(CASES_DIR)/clock_report_bad $(check_session) checks/clock_report.tcl \
	  > $(CASES_DIR)/clock_report_bad/clock_report.log 2>&1
	grep -E '^FAIL' $(CASES_DIR)/clock_report_bad/clock_report.log
	grep -q '^FAIL  clk_core skew' $(CASES_DIR)/clock_report_bad/clock_report.log
	@echo "clock report failed on its bad case as expected"

# Idle power

# The activity runs take the core clock period of the grade's design
# description, as the sign-off's bench runs do

# Run one test of the testbench on a netlist and dump the window that the
# test prints: netlist, models, test, dump folder. The first run finds the
# window and the second dumps it, with the same seed.
define activity_run
	@mkdir -p $(4)
	@echo "activity: test $(3) on $(1)"
	poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top ufr_activity_tb --seed $(SEED) \
	  $(2) $(1) $(MEMORY_MODELS) $(BENCH_FILES) $(ACTIVITY_TB) +test=$(3) +period_ns=$(CORE_PERIOD) \
	  > $(4)/$(3).log 2>&1 || true
	@grep -E '^(FIGURE window|BENCH)' $(4)/$(3).log
	@grep -q '^BENCH PASS' $(4)/$(3).log || echo "note  the testbench did not pass test $(3) on $(1)"
	from=$$(awk '/^FIGURE window_start_ns/{print $$3}' $(4)/$(3).log); \
	to=$$(awk '/^FIGURE window_end_ns/{print $$3}' $(4)/$(3).log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "activity: no window in $(4)/$(3).log"; exit 1; }; \
	poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top ufr_activity_tb --seed $(SEED) \
	  $(2) $(1) $(MEMORY_MODELS) $(BENCH_FILES) $(ACTIVITY_TB) +test=$(3) +period_ns=$(CORE_PERIOD) \
	  +dump_file=$(4)/$(3).vcd +dump_from_ns=$$from +dump_to_ns=$$to > $(4)/$(3)_dump.log 2>&1
	@grep -E '^activity' $(4)/$(3)_dump.log
	gzip -f -1 $(4)/$(3).vcd
endef

.PRECIOUS: $(ACTIVITY_DIR)/%.vcd.gz

$(ACTIVITY_DIR)/%.vcd.gz: $(CHECKS_DIR)/models/layout.v $(LAYOUT_NETLIST) $(BENCH_FILES) $(ACTIVITY_TB)
	$(call activity_run,$(LAYOUT_NETLIST),$(CHECKS_DIR)/models/layout.v,$*,$(ACTIVITY_DIR))

check-idle-power: $(ACTIVITY_DIR)/idle.vcd.gz $(ACTIVITY_DIR)/sustained.vcd.gz
	@mkdir -p $(CHECKS_DIR)/logs
	@status=0; \
	for corner in TT SS; do \
	  echo "power: idle and sustained activity at $$corner on $(LAYOUT_DEF)"; \
	  $(check_env) LAYOUT_DEF=$(LAYOUT_DEF) CORNER=$$corner IDLE_ACTIVITY=$(ACTIVITY_DIR)/idle.vcd.gz \
	    FULL_ACTIVITY=$(ACTIVITY_DIR)/sustained.vcd.gz $(check_session) checks/idle_power.tcl \
	    2>&1 | tee $(CHECKS_DIR)/logs/idle_power_$$corner.log | $(check_lines) || status=1; \
	done; \
	exit $$status

# Hold every clock gate open in a copy of the netlist and take its idle run
check-idle-power-bad: $(CHECKS_DIR)/models/layout.v $(ACTIVITY_DIR)/sustained.vcd.gz
	@mkdir -p $(CASES_DIR)/idle_power_bad
	@echo "power: idle run with every clock gate open, expecting a failure"
	sh tests/cases/idle_power_bad/make_bad.sh $(LAYOUT_NETLIST) $(CASES_DIR)/idle_power_bad/ufr.v
	$(call activity_run,$(CASES_DIR)/idle_power_bad/ufr.v,$(CHECKS_DIR)/models/layout.v,idle,$(CASES_DIR)/idle_power_bad)
	! $(check_env) LAYOUT_DEF=$(LAYOUT_DEF) CORNER=TT IDLE_ACTIVITY=$(CASES_DIR)/idle_power_bad/idle.vcd.gz \
	  FULL_ACTIVITY=$(ACTIVITY_DIR)/sustained.vcd.gz CHECKS_DIR=$(CASES_DIR)/idle_power_bad \
	  $(check_session) checks/idle_power.tcl > $(CASES_DIR)/idle_power_bad/idle_power.log 2>&1
	grep -E '^FAIL' $(CASES_DIR)/idle_power_bad/idle_power.log
	grep -q '^FAIL  idle cell power against full load' $(CASES_DIR)/idle_power_bad/idle_power.log
	@echo "idle power check failed on its bad case as expected"

# Threshold voltage share and utilization

check-vt-share:
	@mkdir -p $(CHECKS_DIR)/logs
	$(check_env) LAYOUT_NETLIST=$(LAYOUT_NETLIST) $(check_session) checks/vt_share.tcl \
	  2>&1 | tee $(CHECKS_DIR)/logs/vt_share.log | $(check_lines)

check-vt-share-bad:
	@mkdir -p $(CASES_DIR)/vt_share_bad
	@echo "vt share: every flop in SLVT, expecting a failure"
	sh tests/cases/vt_share_bad/make_bad.sh $(LAYOUT_NETLIST) $(CASES_DIR)/vt_share_bad/ufr.v
	! $(check_env) LAYOUT_NETLIST=$(CASES_DIR)/vt_share_bad/ufr.v CHECKS_DIR=$(CASES_DIR)/vt_share_bad \
	  $(check_session) checks/vt_share.tcl > $(CASES_DIR)/vt_share_bad/vt_share.log 2>&1
	grep -E '^FAIL' $(CASES_DIR)/vt_share_bad/vt_share.log
	grep -q '^FAIL  SLVT share' $(CASES_DIR)/vt_share_bad/vt_share.log
	@echo "vt share check failed on its bad case as expected"

check-utilization:
	@mkdir -p $(CHECKS_DIR)/logs
	$(check_env) LAYOUT_DEF=$(LAYOUT_DEF) SYNTH_NETLIST=$(SYN_DIR)/ufr.v $(check_session) checks/utilization.tcl \
	  2>&1 | tee $(CHECKS_DIR)/logs/utilization.log | $(check_lines)

# Grow the core by a fifth with extra rows
check-utilization-bad:
	@mkdir -p $(CASES_DIR)/utilization_bad
	@echo "utilization: core grown by a fifth, expecting a failure"
	LAYOUT_DEF=$(LAYOUT_DEF) BAD_DEF=$(CASES_DIR)/utilization_bad/bad.def \
	  $(check_session) tests/cases/utilization_bad/grow_core.tcl 2>&1 | grep -E '^(added|wrote)'
	! $(check_env) LAYOUT_DEF=$(CASES_DIR)/utilization_bad/bad.def SYNTH_NETLIST=$(SYN_DIR)/ufr.v \
	  CHECKS_DIR=$(CASES_DIR)/utilization_bad $(check_session) checks/utilization.tcl \
	  > $(CASES_DIR)/utilization_bad/utilization.log 2>&1
	grep -E '^FAIL' $(CASES_DIR)/utilization_bad/utilization.log
	grep -q '^FAIL  starting utilization' $(CASES_DIR)/utilization_bad/utilization.log
	@echo "utilization check failed on its bad case as expected"
