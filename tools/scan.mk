# Scan shift simulation

SCAN_DIR     ?= $(BUILD)/scan
SCAN_NETLIST ?= $(STAGE_DIR)/4_place.v
SCAN_CHAINS  ?= $(STAGE_DIR)/scan_chains.txt
SCAN_LIBS    := $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SCAN_MODELS  := $(SCAN_DIR)/cells.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v $(wildcard tb/models/*.v)
SCAN_BENCH   := tb/scan/ufr_scan_tb.sv
SCAN_BAD     := tests/cases/scan_flush_bad/swap_si.py

.PHONY: scan-flush scan-flush-bad scan-flush-verilator

# The placement stage stitches the chains and writes their description
# and its netlist beside its database
$(PNR_1410_DIR)/4_place.v $(PNR_1410_DIR)/scan_chains.txt: $(PNR_1410_DIR)/4_place.odb ;

# Cell models

# The kit's models are built on UDP tables that Verilator does not read, and
# their flops update in the active region, which races with flops behind a
# clock gate in a netlist without delays. Models built from Liberty update
# flops with nonblocking assignments. The clock gate and the memories come
# from tb/models, the physical cells from the kit's empty models.
$(SCAN_DIR)/cells.v: $(SCAN_LIBS)
	@mkdir -p $(@D)
	@echo "scan: cell models from $(words $(SCAN_LIBS)) Liberty files"
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Chain table: length, falling-edge flops at the head and output inversion
$(SCAN_DIR)/chains.hex: $(SCAN_CHAINS)
	@mkdir -p $(@D)
	awk '/^chain /{printf "%04x%02x%02x\n", $$6, $$8, $$10}' $< > $@

# Flush

# Run the flush in the simulator on one netlist
define scan_flush
	poppy sim --timescale 1ns/1ps --top ufr_scan_tb $(1) $(SCAN_MODELS) $(SCAN_BENCH) \
	  +chains=$(SCAN_DIR)/chains.hex
endef

scan-flush: $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.hex $(SCAN_NETLIST)
	@echo "scan: flush through every chain of $(SCAN_NETLIST)"
	$(call scan_flush,$(SCAN_NETLIST)) 2>&1 | tee $(SCAN_DIR)/flush.log
	@grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/flush.log

# Swap the scan inputs of two neighbouring flops of chain 3, which makes the
# chain one flop shorter and flips its inversion
scan-flush-bad: $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.hex $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/bad
	@echo "scan: flush through a netlist with a broken chain, expecting a failure"
	python3 $(SCAN_BAD) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/bad/ufr.v
	! $(call scan_flush,$(SCAN_DIR)/bad/ufr.v) > $(SCAN_DIR)/flush_bad.log 2>&1
	grep -E '^(mismatch|chain  3: )' $(SCAN_DIR)/flush_bad.log
	grep -q 'SCAN FLUSH FAIL: 1 of 16 chains' $(SCAN_DIR)/flush_bad.log
	@echo "scan flush failed on its bad case as expected"

# The same flush in Verilator, in two states from a random start
scan-flush-verilator: $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.hex $(SCAN_NETLIST)
	@echo "scan: building the flush in Verilator, a few minutes"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ufr_scan_tb --x-initial unique --x-assign unique -j $(THREADS) \
	  --Mdir $(SCAN_DIR)/verilator -o scan_flush $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_BENCH) \
	  > $(SCAN_DIR)/verilator_build.log 2>&1 || { tail -20 $(SCAN_DIR)/verilator_build.log; exit 1; }
	$(SCAN_DIR)/verilator/scan_flush +verilator+rand+reset+2 +chains=$(SCAN_DIR)/chains.hex \
	  2>&1 | tee $(SCAN_DIR)/flush_verilator.log
	@grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/flush_verilator.log
