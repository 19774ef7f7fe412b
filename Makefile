# PRACH detector build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/flow.mk

# Build folder, overridable so that trials and full runs keep apart
BUILD ?= build/flow
export FLOW_BUILD := $(abspath $(BUILD))
PLATFORM_DIR := $(abspath build/platform/asap7)
export PLATFORM_DIR
DECIM_MULTIPLIERS ?= 6
RTL_SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/prach/base
ORFS_LOGS := $(BUILD)/orfs/logs/asap7/prach/base

.PHONY: all platform synth floorplan place cts grt route final gds clock-report read-path image floorplan-image handoff signoff timing equivalence early check-layout check-layout-demo check-withdrawn check-withdrawn-demo clean-flow power-breakdown
all: place

# Content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage
# runs again only when the content of its inputs has changed.
define write_stamp
	@mkdir -p $(@D)
	@echo "$(STAMP_EXTRA_$*)" > $@.new
	@sha256sum $(STAMP_INPUTS_$*) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi
endef

$(BUILD)/stamps/%.sum: FORCE
	$(write_stamp)

FORCE:

# Technology set-up
# The platform copy is shared by every build folder, so its stamp stands
# beside it and a new build folder does not copy it again under a running
# flow.
PLATFORM_STAMP := $(dir $(PLATFORM_DIR))platform.sum
$(PLATFORM_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum flow/platform.sh flow/check_withdrawn.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: platform inputs changed"; fi

$(PLATFORM_DIR)/.ready: $(PLATFORM_STAMP)
	bash flow/platform.sh $(PLATFORM_DIR)
	touch $@

platform: $(PLATFORM_DIR)/.ready

# Synthesis
# SYNTH_LIKE may name the choices file of an earlier build, whose operators
# the new build then follows where they are unchanged (release 1.2's reference)
SYNTH_LIKE ?=
STAMP_INPUTS_synth = $(RTL_SOURCES) tools/synth.tcl tools/synchronizers.tcl constraints/prach.func.sdc constraints/prach.common.sdc $(PLATFORM_DIR)/.ready $(SYNTH_LIKE)
STAMP_EXTRA_synth = DECIM_MULTIPLIERS=$(DECIM_MULTIPLIERS)
$(BUILD)/stamps/synth.sum: $(PLATFORM_DIR)/.ready
# The synchronizer list (instance and module) names the flops that stay off
# the scan chains
SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_OUT_DIR=$(abspath $(@D)) SYNTH_TOP=prach SYNTH_LIKE=$(SYNTH_LIKE) \
	SYNTH_PARAMETERS="DECIM_MULTIPLIERS $(DECIM_MULTIPLIERS)" \
	SYNTH_SOURCES="$(abspath $(RTL_SOURCES))" SYNTH_SDC=$(abspath constraints/prach.func.sdc)
$(BUILD)/results/synth/prach.v: $(BUILD)/stamps/synth.sum
	mkdir -p $(@D)
	$(SYNTH_ENV) $(SYNTH) 2>&1 | tee $(@D)/synth.log
	$(SYNTH_ENV) $(SYNCHRONIZERS) > $(@D)/synchronizers.log 2>&1 || { cat $(@D)/synchronizers.log; exit 1; }
	! grep -E '$(SYNTH_SDC_MISSES)' $(@D)/synth.log
	python3 flow/check_withdrawn.py $@
	echo "source $(abspath constraints/prach.func.sdc)" > $(@D)/prach.sdc

synth: $(BUILD)/results/synth/prach.v

# Floorplan: frozen outline, pins, macros, taps, grid and scan swap
STAMP_INPUTS_floorplan = $(BUILD)/results/synth/prach.v flow/config.mk flow/outline.mk flow/pins.tcl \
	flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl flow/scan_controls.tcl flow/checks.tcl flow/parasitics.tcl flow/global_route.tcl \
	flow/check_macros.tcl flow/check_supply.tcl flow/rail_vias.tcl constraints/prach.func.sdc constraints/prach.common.sdc
$(BUILD)/stamps/floorplan.sum: $(BUILD)/results/synth/prach.v
$(ORFS_RESULTS)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sum
	mkdir -p $(ORFS_LOGS)
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/results/synth/prach.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(BUILD)/results/synth/prach.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	! grep -hE '$(LAYOUT_SDC_MISSES)' $(ORFS_LOGS)/1_*.log $(ORFS_LOGS)/2_*.log

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# Placement, with the scan chains stitched after global placement
STAMP_INPUTS_place = $(ORFS_RESULTS)/2_floorplan.odb flow/config.mk flow/parasitics.tcl flow/scan_stitch.tcl flow/repair_placed.tcl flow/place_settings.tcl tools/repair_settings.tcl flow/check_placed.tcl flow/checks.tcl
$(BUILD)/stamps/place.sum: $(ORFS_RESULTS)/2_floorplan.odb
$(BUILD)/results/place/prach.def: $(BUILD)/stamps/place.sum
	$(LAYOUT_FLOW) do-place
	! grep -hE '$(LAYOUT_SDC_MISSES)' $(ORFS_LOGS)/3_*.log

place: $(BUILD)/results/place/prach.def

# Clock tree, with the memory clock pins hung on the register tree
STAMP_INPUTS_cts = $(ORFS_RESULTS)/3_place.odb flow/config.mk flow/config_route.mk flow/parasitics.tcl flow/pre_cts.tcl flow/post_cts.tcl \
	flow/macro_clocks.tcl flow/clock_figures.tcl flow/scan_restitch.tcl constraints/prach.func.sdc constraints/prach.common.sdc
$(BUILD)/stamps/cts.sum: $(BUILD)/results/place/prach.def
$(ORFS_RESULTS)/4_cts.odb: $(BUILD)/stamps/cts.sum
	$(LAYOUT_FLOW) do-cts
	! grep -hE '$(LAYOUT_SDC_MISSES)' $(ORFS_LOGS)/4_*.log

cts: $(ORFS_RESULTS)/4_cts.odb

# Global route with timing repair on its parasitics
STAMP_INPUTS_grt = $(ORFS_RESULTS)/4_cts.odb flow/config.mk flow/config_route.mk
$(BUILD)/stamps/grt.sum: $(ORFS_RESULTS)/4_cts.odb
$(ORFS_RESULTS)/5_1_grt.odb: $(BUILD)/stamps/grt.sum
	$(LAYOUT_FLOW) do-5_1_grt
	! grep -hE '$(LAYOUT_SDC_MISSES)' $(ORFS_LOGS)/5_1_*.log

grt: $(ORFS_RESULTS)/5_1_grt.odb

# Detailed route, antenna repair and filler cells
STAMP_INPUTS_route = $(ORFS_RESULTS)/5_1_grt.odb flow/config.mk flow/config_route.mk flow/route_repair.tcl
$(BUILD)/stamps/route.sum: $(ORFS_RESULTS)/5_1_grt.odb
$(ORFS_RESULTS)/5_route.odb: $(BUILD)/stamps/route.sum
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(ORFS_RESULTS)/5_route.odb

# Final database, netlist and parasitics
STAMP_INPUTS_final = $(ORFS_RESULTS)/5_route.odb flow/config.mk flow/config_route.mk
$(BUILD)/stamps/final.sum: $(ORFS_RESULTS)/5_route.odb
$(BUILD)/results/final/prach.def: $(BUILD)/stamps/final.sum
	$(LAYOUT_FLOW) do-finish
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/6_final.def $@
	cp $(ORFS_RESULTS)/6_final.v $(@D)/prach.v
	cp $(ORFS_RESULTS)/6_final.sdc $(@D)/prach.sdc

final: $(BUILD)/results/final/prach.def

# GDS from the platform copy, with pin shapes on the drawing datatype too
$(BUILD)/results/final/prach.gds: $(BUILD)/results/final/prach.def flow/gds_pins.py
	$(LAYOUT_FLOW) do-gds
	python3 flow/gds_pins.py $(ORFS_RESULTS)/6_final.gds $@
	python3 flow/check_withdrawn.py $@

gds: $(BUILD)/results/final/prach.gds

# Clock tree figures of the routed layout at every corner
CLOCK_CORNERS := SS TT FF
clock-report: $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/results/final/clock_tree_$(corner).rpt)
$(BUILD)/results/final/clock_tree_%.rpt: $(BUILD)/results/final/prach.def flow/report_clock_tree.tcl flow/clock_figures.tcl
	LAYOUT_CORNER=$* LAYOUT_DEF=$(abspath $<) CLOCK_SPEF=$(abspath $(ORFS_RESULTS)/6_final.spef) CLOCK_REPORT=$(abspath $@) \
	PRACH_ROOT=$(CURDIR) PRACH_SDC=$(abspath constraints/prach.func.sdc) $(LAYOUT_SCRIPT) flow/report_clock_tree.tcl
	head -20 $@

# Store read path of the routed layout at the slow corner
read-path: $(BUILD)/results/final/read_path.rpt
$(BUILD)/results/final/read_path.rpt: $(BUILD)/results/final/prach.def flow/report_read_path.tcl flow/read_layout.tcl
	LAYOUT_CORNER=SS LAYOUT_DEF=$(abspath $<) READ_PATH_SPEF=$(abspath $(ORFS_RESULTS)/6_final.spef) READ_PATH_REPORT=$(abspath $@) \
	PRACH_ROOT=$(CURDIR) PRACH_SDC=$(abspath constraints/prach.func.sdc) $(LAYOUT_SCRIPT) flow/report_read_path.tcl
	sed -n '/^Read data/,/^Worst path/p;/^Address register/,/^Worst path/p' $@

# Picture of the routed layout for the documents, drawn by OpenROAD
PICTURE = openroad -exit -threads $(THREADS)
IMAGE := doc/images/layout.png
image: $(IMAGE)
$(IMAGE): $(BUILD)/results/final/prach.def flow/layout_image.tcl
	mkdir -p $(@D) $(BUILD)/image
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(BUILD)/image/layout.png) IMAGE_RESOLUTION=0.5 \
	$(PICTURE) flow/layout_image.tcl
	convert $(BUILD)/image/layout.png -resize 720x -colors 64 $@
	test $$(stat -c %s $@) -lt 300000

# Floorplan picture for the README: memories, placed cells and the pin
# edges, with the wires left out so that it can be read
FLOORPLAN_IMAGE := doc/images/floorplan.png
floorplan-image: $(FLOORPLAN_IMAGE)
$(FLOORPLAN_IMAGE): $(BUILD)/results/final/prach.def flow/layout_image.tcl
	mkdir -p $(@D) $(BUILD)/image
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(BUILD)/image/floorplan.png) IMAGE_RESOLUTION=0.1 \
	IMAGE_ROUTING=0 $(PICTURE) flow/layout_image.tcl
	convert $(BUILD)/image/floorplan.png -resize 640x -colors 32 -font "$$(fc-match -f '%{file}' sans)" -background white \
	  -pointsize 13 -gravity south -splice 0x22 -annotate +0+3 'south edge: sample_tdata[0] (west) to report_tdata[63] (east), 327 pins' \
	  -rotate 90 -gravity north -splice 0x22 -annotate +0+3 'west edge: register port, clocks, resets, scan' -rotate -90 $@
	test $$(stat -c %s $@) -lt 200000

# Hand-off views of the final layout
# Each timing view is written in a session of its own corner, because a
# session with several corners gives every view the slow clock-to-output.
HANDOFF ?= build/handoff
HANDOFF_LAYOUT := $(BUILD)/results/final
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,prach.gds prach.v prach.lef \
	$(foreach corner,$(HANDOFF_CORNERS),prach_$(corner).lib prach_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),prach.$(mode).sdc))
HANDOFF_SCRIPTS := flow/handoff_views.tcl flow/read_layout.tcl
HANDOFF_SESSION = PRACH_ROOT=$(CURDIR) LAYOUT_DEF=$(abspath $(HANDOFF_LAYOUT)/prach.def) $(LAYOUT_SCRIPT) flow/handoff_views.tcl

# Abstract of a routed layout: $(call write_abstract,DEF,LEF)
write_abstract = HANDOFF_STEP=abstract LAYOUT_CORNER=TT LAYOUT_DEF=$(abspath $1) HANDOFF_LEF=$(abspath $2) PRACH_ROOT=$(CURDIR) \
	$(LAYOUT_SCRIPT) flow/handoff_views.tcl

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/logs/corners.log handoff-pins
	ls -l $(HANDOFF)

# Copy the GDS
$(HANDOFF)/prach.gds: $(HANDOFF_LAYOUT)/prach.gds
	mkdir -p $(@D)
	cp $< $@

# Copy the netlist, and stop if it has no scan flops
$(HANDOFF)/prach.v: $(HANDOFF_LAYOUT)/prach.gds
	mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/prach.v $@
	scan_flops=$$(grep -c '^ *SDFH' $@ || true); echo "handoff: $$scan_flops scan flops in $@"; test $$scan_flops -gt 0

# Write the abstract
$(HANDOFF)/prach.lef: $(HANDOFF_LAYOUT)/prach.gds $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF)/logs
	rm -f $@
	$(call write_abstract,$(HANDOFF_LAYOUT)/prach.def,$@) 2>&1 | tee $(HANDOFF)/logs/abstract.log || { rm -f $@; exit 1; }

# Drop the driving cell from the functional constraints for the timing views
# Stop where a driving cell is left, or where a dropped line went on to the
# next one.
$(HANDOFF)/model/prach.func.sdc: constraints/prach.func.sdc constraints/prach.common.sdc
	mkdir -p $(@D)
	! grep -n 'set_driving_cell.*\\$$' $^
	for file in $^; do sed '/^\s*set_driving_cell /d' $$file > $(@D)/$$(basename $$file); done
	! grep -n set_driving_cell $(@D)/*.sdc

# Extract each corner's parasitics and write its timing view
$(HANDOFF)/prach_%.lib $(HANDOFF)/prach_%.spef: $(HANDOFF_LAYOUT)/prach.gds $(HANDOFF)/model/prach.func.sdc $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF)/logs
	rm -f $(HANDOFF)/prach_$*.lib $(HANDOFF)/prach_$*.spef
	HANDOFF_STEP=corner LAYOUT_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF)/model/prach.func.sdc) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF)/prach_$*.spef) HANDOFF_LIB=$(abspath $(HANDOFF)/prach_$*.lib) \
	  $(HANDOFF_SESSION) 2>&1 | tee $(HANDOFF)/logs/corner_$*.log \
	  && test -s $(HANDOFF)/prach_$*.lib && test -s $(HANDOFF)/prach_$*.spef \
	  || { rm -f $(HANDOFF)/prach_$*.lib $(HANDOFF)/prach_$*.spef; exit 1; }

# Write each mode's constraints as timed at the slow corner
$(HANDOFF)/prach.%.sdc: $(HANDOFF)/prach_SS.spef constraints/prach.%.sdc constraints/prach.common.sdc $(HANDOFF_SCRIPTS)
	rm -f $@
	HANDOFF_STEP=mode HANDOFF_MODE=$* LAYOUT_CORNER=SS HANDOFF_SDC=$(abspath constraints/prach.$*.sdc) \
	  HANDOFF_SPEF=$(abspath $<) HANDOFF_CONSTRAINTS=$(abspath $@) \
	  $(HANDOFF_SESSION) 2>&1 | tee $(HANDOFF)/logs/mode_$*.log \
	  && test -s $@ || { rm -f $@; exit 1; }

# Compare the clock-to-output of the timing views, slowest corner first
$(HANDOFF)/logs/corners.log: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/prach_$(corner).lib)
	HANDOFF_STEP=compare HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(abspath $(HANDOFF)/prach_$(corner).lib))" \
	  $(LAYOUT_SCRIPT) flow/handoff_views.tcl 2>&1 | tee $@.new
	mv $@.new $@

clean-flow:
	rm -rf $(BUILD)/orfs $(BUILD)/results $(BUILD)/stamps

# Placed timing at the slow corner, with failing endpoints by unit
timing: $(BUILD)/results/place/timing.rpt
$(BUILD)/results/place/timing.rpt: $(BUILD)/results/place/prach.def flow/report_timing.tcl
	TIMING_ODB=$(ORFS_RESULTS)/3_place.odb TIMING_SDC=$(ORFS_RESULTS)/3_place.sdc TIMING_REPORT=$(abspath $@) \
	$(LAYOUT_SCRIPT) flow/report_timing.tcl

# Floorplan and scan targets of the placed layout
SYNCHRONIZER_LIST ?= $(BUILD)/results/synth/synchronizers.txt
check-layout: $(BUILD)/results/place/prach.def
	CHECK_DEF=$(abspath $<) CHECK_SYNCHRONIZERS=$(abspath $(SYNCHRONIZER_LIST)) FLOW_CONFIG=$(abspath flow/config.mk) $(LAYOUT_SCRIPT) flow/check_layout_targets.tcl

# Show the layout check failing on a swapped south pin, a flipped macro and
# a synchronizer flop made a scan flop
check-layout-demo: $(BUILD)/results/place/prach.def
	python3 flow/spoil_def.py $< $(BUILD)/demo/spoiled.def
	if CHECK_DEF=$(abspath $(BUILD)/demo/spoiled.def) CHECK_SYNCHRONIZERS=$(abspath $(SYNCHRONIZER_LIST)) FLOW_CONFIG=$(abspath flow/config.mk) \
	   $(LAYOUT_SCRIPT) flow/check_layout_targets.tcl > $(BUILD)/demo/check_layout.log 2>&1; then \
	  echo "check-layout-demo: the spoiled layout passed"; exit 1; fi
	grep FAIL $(BUILD)/demo/check_layout.log
	grep -q 'is not east of the pin before it' $(BUILD)/demo/check_layout.log
	grep -q 'so its read data pins are not at the south end' $(BUILD)/demo/check_layout.log
	grep -q 'of synchronizer u_reset_sync is a scan flop' $(BUILD)/demo/check_layout.log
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
	THREADS=$(THREADS) $(EQUIVALENCE) $(BUILD)/equivalence $(abspath $(BUILD)/results/place/prach.v) $(abspath $(BUILD)/results/synth/hints) \
	  "-G DECIM_MULTIPLIERS=$(DECIM_MULTIPLIERS)" $(SLOW_LIBRARIES) $(abspath $(RTL_SOURCES))

# Show the equivalence check failing on the placed netlist with one gate changed
.PHONY: equivalence-demo
equivalence-demo: $(BUILD)/results/place/prach.def
	THREADS=$(THREADS) bash tools/equivalence_demo.sh $(BUILD)/equivalence_demo $(abspath $(BUILD)/results/place/prach.v) \
	  $(abspath $(BUILD)/results/synth/hints) "-G DECIM_MULTIPLIERS=$(DECIM_MULTIPLIERS)" $(SLOW_LIBRARIES) $(abspath $(RTL_SOURCES))

# Early sign-off of constraints and taps on the placed layout
early: $(BUILD)/results/place/prach.def
	signoff run signoff/prach.toml --early $< --out $(BUILD)/signoff_early

# Power of a sign-off run by class, unit and macro
POWER_RUN ?= $(BUILD)/signoff
power-breakdown:
	python3 flow/power_breakdown.py $(POWER_RUN)/report.json $(POWER_RUN)/power/instances.tsv $(BUILD)/results/final/prach.v \
	  --macro-power signoff/prach.limits.toml --csv $(POWER_RUN)/power_breakdown.csv | tee $(POWER_RUN)/power_breakdown.txt

# Sign-off of the level, rebuilt from a clean build to GDS, then the
# project's own checks of the same layout, the known-data run on its netlist
# and the power breakdown. The gate-level runs of the bench
# and the DRC windows take most of the time, one core each, and the whole
# run stayed under 20 GB at six jobs.
SIGNOFF_JOBS ?= 12
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) clean-flow BUILD=$(BUILD)
	$(MAKE) gds BUILD=$(BUILD)
	status=0; \
	signoff run signoff/prach.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=$$?; \
	$(MAKE) own-checks FINAL_DEF=$(BUILD)/results/final/prach.def FINAL_GDS=$(BUILD)/results/final/prach.gds || status=1; \
	$(MAKE) known-data-netlist NETLIST=$(BUILD)/results/final/prach.v || status=1; \
	$(MAKE) power-breakdown || status=1; \
	exit $$status

# The testbench and sign-off targets follow here.
include tests/tests.mk
-include checks/checks.mk
include tests/power/power.mk
