# PRACH detector build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/flow.mk

BUILD := build/flow
PLATFORM_DIR := $(abspath build/platform/asap7)
export PLATFORM_DIR
DECIM_MULTIPLIERS ?= 6
RTL_SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/prach/base
ORFS_LOGS := $(BUILD)/orfs/logs/asap7/prach/base

.PHONY: all platform synth floorplan place timing equivalence early check-layout check-layout-demo check-withdrawn check-withdrawn-demo clean-flow
all: place

# Content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage
# runs again only when the content of its inputs has changed.
$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@echo "$(STAMP_EXTRA_$*)" > $@.new
	@sha256sum $(STAMP_INPUTS_$*) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

FORCE:

# Technology set-up
STAMP_INPUTS_platform = flow/platform.sh flow/check_withdrawn.py
$(PLATFORM_DIR)/.ready: $(BUILD)/stamps/platform.sum
	bash flow/platform.sh $(PLATFORM_DIR)
	touch $@

platform: $(PLATFORM_DIR)/.ready

# Synthesis
STAMP_INPUTS_synth = $(RTL_SOURCES) tools/synth.tcl constraints/prach.func.sdc constraints/prach.common.sdc $(PLATFORM_DIR)/.ready
STAMP_EXTRA_synth = DECIM_MULTIPLIERS=$(DECIM_MULTIPLIERS)
$(BUILD)/stamps/synth.sum: $(PLATFORM_DIR)/.ready
$(BUILD)/results/synth/prach.v: $(BUILD)/stamps/synth.sum
	mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) SYNTH_OUT_DIR=$(abspath $(@D)) SYNTH_TOP=prach \
	SYNTH_PARAMETERS="DECIM_MULTIPLIERS $(DECIM_MULTIPLIERS)" \
	SYNTH_SOURCES="$(abspath $(RTL_SOURCES))" SYNTH_SDC=$(abspath constraints/prach.func.sdc) \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log
	! grep -E '$(SYNTH_SDC_MISSES)' $(@D)/synth.log
	python3 flow/check_withdrawn.py $@
	echo "source $(abspath constraints/prach.func.sdc)" > $(@D)/prach.sdc

synth: $(BUILD)/results/synth/prach.v

# Floorplan: core size, pins, macros, taps, grid and scan swap
STAMP_INPUTS_floorplan = $(BUILD)/results/synth/prach.v flow/config.mk flow/core_size.tcl flow/pins.tcl \
	flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl flow/scan_controls.tcl flow/checks.tcl \
	flow/check_macros.tcl flow/check_supply.tcl constraints/prach.func.sdc constraints/prach.common.sdc
$(BUILD)/stamps/floorplan.sum: $(BUILD)/results/synth/prach.v
$(ORFS_RESULTS)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sum
	mkdir -p $(ORFS_LOGS)
	MACRO_NAMES="fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64" \
	SYNTH_NETLIST_FILES=$(abspath $(BUILD)/results/synth/prach.v) CORE_SIZE_FILE=$(abspath $(BUILD)/core_size.mk) \
	$(LAYOUT_SCRIPT) flow/core_size.tcl 2>&1 | tee $(BUILD)/core_size.log
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/results/synth/prach.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(BUILD)/results/synth/prach.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	! grep -hE '$(LAYOUT_SDC_MISSES)' $(ORFS_LOGS)/1_*.log $(ORFS_LOGS)/2_*.log

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# Placement, with the scan chains stitched after global placement
STAMP_INPUTS_place = $(ORFS_RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/repair_placed.tcl flow/check_placed.tcl flow/checks.tcl
$(BUILD)/stamps/place.sum: $(ORFS_RESULTS)/2_floorplan.odb
$(BUILD)/results/place/prach.def: $(BUILD)/stamps/place.sum
	$(LAYOUT_FLOW) do-place
	! grep -hE '$(LAYOUT_SDC_MISSES)' $(ORFS_LOGS)/3_*.log

place: $(BUILD)/results/place/prach.def

clean-flow:
	rm -rf $(BUILD)/orfs $(BUILD)/results $(BUILD)/stamps $(BUILD)/core_size.mk

# Placed timing at the slow corner, with failing endpoints by unit
timing: $(BUILD)/results/place/timing.rpt
$(BUILD)/results/place/timing.rpt: $(BUILD)/results/place/prach.def flow/report_timing.tcl
	TIMING_ODB=$(ORFS_RESULTS)/3_place.odb TIMING_SDC=$(ORFS_RESULTS)/3_place.sdc TIMING_REPORT=$(abspath $@) \
	$(LAYOUT_SCRIPT) flow/report_timing.tcl

# Floorplan and scan targets of the placed layout
check-layout: $(BUILD)/results/place/prach.def
	CHECK_DEF=$(abspath $<) FLOW_CONFIG=$(abspath flow/config.mk) $(LAYOUT_SCRIPT) flow/check_layout_targets.tcl

# Show the layout check failing on a swapped south pin and a flipped macro
check-layout-demo: $(BUILD)/results/place/prach.def
	python3 flow/spoil_def.py $< $(BUILD)/demo/spoiled.def
	if CHECK_DEF=$(abspath $(BUILD)/demo/spoiled.def) FLOW_CONFIG=$(abspath flow/config.mk) \
	   $(LAYOUT_SCRIPT) flow/check_layout_targets.tcl > $(BUILD)/demo/check_layout.log 2>&1; then \
	  echo "check-layout-demo: the spoiled layout passed"; exit 1; fi
	grep FAIL $(BUILD)/demo/check_layout.log
	echo "check-layout-demo: the spoiled layout failed as it should"

# No withdrawn memory in the netlist or, later, the GDS
check-withdrawn: $(BUILD)/results/synth/prach.v
	python3 flow/check_withdrawn.py $^ $(wildcard $(BUILD)/results/final/prach.gds)

# Show the withdrawn-memory check failing on a netlist that names a 256x256
check-withdrawn-demo:
	mkdir -p $(BUILD)/demo
	printf 'module bad (input clk);\n  fakeram7_256x256 u_store (.clk(clk));\nendmodule\n' > $(BUILD)/demo/withdrawn.v
	if python3 flow/check_withdrawn.py $(BUILD)/demo/withdrawn.v; then \
	  echo "check-withdrawn-demo: the bad netlist passed"; exit 1; fi
	echo "check-withdrawn-demo: the bad netlist failed as it should"

# Equivalence of the placed, stitched netlist with the RTL
SLOW_LIBRARIES := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
equivalence: $(BUILD)/results/place/prach.def
	$(EQUIVALENCE) $(realpath build)/flow/equivalence $(abspath $(BUILD)/results/place/prach.v) $(abspath $(BUILD)/results/synth/stages) \
	  "-G DECIM_MULTIPLIERS=$(DECIM_MULTIPLIERS)" $(SLOW_LIBRARIES) $(abspath $(RTL_SOURCES))

# Early sign-off of constraints and taps on the placed layout
early: $(BUILD)/results/place/prach.def
	signoff run signoff/prach.toml --early $< --out $(BUILD)/signoff_early

# The testbench and sign-off targets follow here.
