# The 1.5 GHz grade's layout stages

# The grade's netlist runs through every stage, from the floorplan to the
# final stage, in build/g1500/pnr, with the grade's layout constraints. The
# floorplan script sizes nothing new: the outline is the frozen one, and the
# pins are copied from release 1.1's final layout (PIN_DEF).
GRADE_NETLIST  := $(SYN_1500_DIR)/ufr.v
GRADE_FLOW_SDC := constraints/ufr_1500_flow.sdc
GRADE_COMMON   := flow/common.tcl $(GRADE_FLOW_SDC) constraints/ufr_1500_func.sdc
GRADE_PIN_DEF  := $(PIN_DEF)

# Files that a grade stage sources beside its own script
GRADE_EXTRA_place  := flow/scan_stitch.tcl
GRADE_EXTRA_cts    := flow/corners.tcl flow/vt_swap.tcl
GRADE_EXTRA_route  := flow/corners.tcl flow/vt_swap.tcl
GRADE_EXTRA_clock_pad := flow/corners.tcl flow/changes.tcl flow/vt_swap.tcl
GRADE_EXTRA_eco    := flow/corners.tcl flow/changes.tcl flow/vt_swap.tcl
GRADE_EXTRA_finish := flow/corners.tcl flow/vt_swap.tcl

# The clock pads on the routed layout (flow/clock_pad.tcl, run 28): a
# buffer after the driver of each core clock net whose registers are all
# clocked before PAD_FLOOR ps and none after PAD_CEILING ps at the slow
# corner; the ECO stage then repairs from the padded database. The floor
# of 322 ps lifts every net whose earliest register lies more than 55 ps
# before the latest one (376.8 ps at SS in run 36, where a floor of 310
# padded nothing and the core skew at SS was 62.2 ps)
GRADE_PAD_SETTINGS := PAD_FLOOR=322 PAD_CEILING=340 PAD_CELL=BUFx12_ASAP7_75t_L

# Settings of the grade's stages: the SLVT rule of flow/vt_swap.tcl and
# the memories' clock buffers beside their leaves (flow/cts.tcl)
GRADE_SETTINGS := SLVT_SWAP=1 MEMORY_BUFFER_AT_LEAF=1

# Run a grade stage: script, result, inputs, further settings
define grade_stage
$(PNR_1500_DIR)/$(2).sha256: FORCE $(3)
	$$(call content_stamp,flow/$(1).tcl $(GRADE_EXTRA_$(1)) $(GRADE_COMMON) $(3),THREADS=$(THREADS) $(GRADE_SETTINGS) $(4))

$(PNR_1500_DIR)/$(2).odb: $(PNR_1500_DIR)/$(2).sha256
	@echo "layout: 1.5 GHz grade, $(1) -> $(PNR_1500_DIR)/$(2)"
	RESULTS_DIR=$(PNR_1500_DIR) NETLIST=$(GRADE_NETLIST) SDC_FILE=$(GRADE_FLOW_SDC) \
	  THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(GRADE_SETTINGS) $(4) \
	  laypnr -threads $(THREADS) -no_splash -exit flow/$(1).tcl \
	  2>&1 | tee $(PNR_1500_DIR)/$(2).log | grep -Ei '^(wrote|error|pins|eco:|pad:|slvt:|[a-z0-9_]+: setup|router violations)'
endef

$(eval $(call grade_stage,floorplan,1_floorplan,$(GRADE_NETLIST) $(GRADE_PIN_DEF),PIN_DEF=$(GRADE_PIN_DEF)))
$(eval $(call grade_stage,pdn,2_pdn,$(PNR_1500_DIR)/1_floorplan.odb))
$(eval $(call grade_stage,scan_swap,3_scan,$(PNR_1500_DIR)/2_pdn.odb))
$(eval $(call grade_stage,place,4_place,$(PNR_1500_DIR)/3_scan.odb))
$(eval $(call grade_stage,cts,5_cts,$(PNR_1500_DIR)/4_place.odb))
$(eval $(call grade_stage,route,6_route,$(PNR_1500_DIR)/5_cts.odb))
$(eval $(call grade_stage,clock_pad,6_pad,$(PNR_1500_DIR)/6_route.odb,$(GRADE_PAD_SETTINGS)))
$(eval $(call grade_stage,eco,6_eco,$(PNR_1500_DIR)/6_pad.odb,ECO_INPUT=6_pad ECO_SETUP_MARGIN=15))
$(eval $(call grade_stage,finish,final,$(PNR_1500_DIR)/6_eco.odb))

$(PNR_1500_DIR)/3_scan.def: $(PNR_1500_DIR)/3_scan.odb ;
$(PNR_1500_DIR)/4_place.def $(PNR_1500_DIR)/4_place.v $(PNR_1500_DIR)/scan_chains.txt: $(PNR_1500_DIR)/4_place.odb ;
$(PNR_1500_DIR)/final.def $(PNR_1500_DIR)/final.v $(PNR_1500_DIR)/views/ufr.lef: $(PNR_1500_DIR)/final.odb ;

# Time release 1.1's routed layout with the grade's constraints: the gap
# that the grade starts from, by class of path
.PHONY: grade-gap

grade-gap: $(PNR_1410_DIR)/final.odb
	@mkdir -p $(BUILD)/g1500/gap
	RESULTS_DIR=$(PNR_1410_DIR) SDC_FILE=constraints/ufr_1500_func.sdc THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  laypnr -threads $(THREADS) -no_splash -exit flow/gap.tcl \
	  2>&1 | tee $(BUILD)/g1500/gap/gap.log | grep -E '^(gap|error)'
