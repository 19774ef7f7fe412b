# Release 1.2: the refused-arm ECO on release 1.1's routed layout
#
# The release's RTL, testbench and scripts stay as they are. The patches in
# eco/ are applied to copies under build/eco/src, which eco/design.json
# names. The ECO's RTL goes through the release's synthesis to give the
# reference netlist, and eco/refused_arm.tcl edits the release's routed
# database, which $(BUILD) holds. The release's own filler, extraction and
# GDS steps then finish the edited layout in $(ECO_BUILD).

ECO_BUILD ?= build/eco
ECO_SOURCES := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
ECO_RESULTS := $(ECO_BUILD)/orfs/results/asap7/prach/base
ECO_REPORTS := $(ECO_BUILD)/orfs/reports/asap7/prach/base
ECO_LOGS := $(ECO_BUILD)/orfs/logs/asap7/prach/base
ECO_FINAL := $(ECO_BUILD)/results/final
ECO_ROUTING = $(shell sed -n 's/^export \(M[A-Z_]*ROUTING_LAYER\) = \(.*\)/\1=\2/p' flow/config.mk)

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-paths eco-signoff eco-handoff eco-bench eco-bench-demo eco-unit eco-image clean-eco

# The rules below stand only where the release has a build folder of its
# own. Synthesis of the patched RTL reads this file again with the ECO's
# folder as BUILD, where the release's rules build the same files, and a
# second rule for them would call that synthesis again.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

$(ECO_BUILD)/stamps/%.sum: FORCE
	$(write_stamp)

# Patched copies of the files that the patches name, and of the testbench,
# which the ECO's design file names even where no patch changes it
ECO_PATCHED_FILES = $(sort tb/prach_tb.sv $(shell sed -n 's|^+++ b/||p' $(ECO_PATCHES)))
STAMP_INPUTS_eco-sources = $(ECO_PATCHES) $(ECO_PATCHED_FILES)
$(ECO_SOURCES)/.patched: $(ECO_BUILD)/stamps/eco-sources.sum
	rm -rf $(ECO_SOURCES)
	for file in $(ECO_PATCHED_FILES); do mkdir -p $(ECO_SOURCES)/$$(dirname $$file); cp $$file $(ECO_SOURCES)/$$file; done
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -d $(ECO_SOURCES) -p1 -N --no-backup-if-mismatch < $$patch; done
	touch $@

eco-sources: $(ECO_SOURCES)/.patched

# Reference netlist: the ECO's RTL through the release's synthesis, which
# builds every unchanged operator as the release's synthesis chose to. A plain
# build maps some of the transform's and the interpolator's multipliers
# otherwise, and the equivalence check then can't pair them with the layout's.
$(ECO_BUILD)/results/synth/prach.v: $(ECO_SOURCES)/.patched $(BUILD)/results/synth/prach.v FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_SOURCES="$(ECO_RTL_SOURCES)" \
	  SYNTH_LIKE=$(abspath $(BUILD)/results/synth/choices.txt)

eco-synth: $(ECO_BUILD)/results/synth/prach.v

# Gate-level edit and incremental routing of the release's routed database
STAMP_INPUTS_eco-layout = $(ORFS_RESULTS)/6_final.odb eco/refused_arm.tcl flow/global_route.tcl flow/route_repair.tcl
$(ECO_BUILD)/stamps/eco-layout.sum: $(BUILD)/results/final/prach.gds
$(ECO_RESULTS)/5_2_route.odb: $(ECO_BUILD)/stamps/eco-layout.sum
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	ECO_START_DB=$(abspath $(ORFS_RESULTS)/6_final.odb) ECO_RESULT_DB=$(abspath $@) REPORTS_DIR=$(abspath $(ECO_REPORTS)) \
	  PRACH_ROOT=$(CURDIR) $(ECO_ROUTING) $(LAYOUT_SCRIPT) eco/refused_arm.tcl 2>&1 | tee $(ECO_LOGS)/5_2_eco.log
	test -s $@

eco-layout: $(ECO_RESULTS)/5_2_route.odb

# The release's filler, extraction and GDS steps on the edited database
$(ECO_FINAL)/prach.def: $(ECO_RESULTS)/5_2_route.odb
	FLOW_BUILD=$(abspath $(ECO_BUILD)) $(LAYOUT_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(@D)/prach.v
	cp $(ECO_RESULTS)/6_final.sdc $(@D)/prach.sdc

$(ECO_FINAL)/prach.gds: $(ECO_FINAL)/prach.def flow/gds_pins.py
	FLOW_BUILD=$(abspath $(ECO_BUILD)) $(LAYOUT_FLOW) do-gds
	python3 flow/gds_pins.py $(ECO_RESULTS)/6_final.gds $@
	python3 flow/check_withdrawn.py $@

eco-gds: $(ECO_FINAL)/prach.gds

# Timing of the touched paths on the release and the ECO layouts, each with
# the parasitics of its own final step
ECO_PATH_CORNERS := SS FF
eco-paths: $(foreach layout,release eco,$(foreach corner,$(ECO_PATH_CORNERS),$(ECO_FINAL)/paths_$(layout)_$(corner).rpt))
report_paths = LAYOUT_CORNER=$3 LAYOUT_DEF=$(abspath $1) PATHS_SPEF=$(abspath $2) PATHS_SDC=$(abspath constraints/prach.func.sdc) \
	PRACH_ROOT=$(CURDIR) $(LAYOUT_SCRIPT) eco/report_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }; \
	sed -n '/^paths:/,/^through the new cells/p' $@.log | tee $@

$(ECO_FINAL)/paths_release_%.rpt: $(BUILD)/results/final/prach.def eco/report_paths.tcl flow/read_layout.tcl
	mkdir -p $(@D)
	$(call report_paths,$<,$(ORFS_RESULTS)/6_final.spef,$*)

$(ECO_FINAL)/paths_eco_%.rpt: $(ECO_FINAL)/prach.def eco/report_paths.tcl flow/read_layout.tcl
	$(call report_paths,$<,$(ECO_RESULTS)/6_final.spef,$*)

endif

# Picture of the scheduler's area with the new cells outlined
ECO_IMAGE := doc/images/eco_cells.png
ECO_IMAGE_AREA := 165 38 208 96
eco-image: $(ECO_IMAGE)
$(ECO_IMAGE): $(ECO_FINAL)/prach.def flow/layout_image.tcl eco/mark_cells.py
	mkdir -p $(@D) $(ECO_BUILD)/image
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(ECO_BUILD)/image/area.png) IMAGE_RESOLUTION=0.04 \
	  IMAGE_AREA="$(ECO_IMAGE_AREA)" IMAGE_ROUTING=0 $(PICTURE) flow/layout_image.tcl
	python3 eco/mark_cells.py $(ECO_REPORTS)/eco_cells.txt $(ECO_BUILD)/image/area.png "$(ECO_IMAGE_AREA)" 0.04 $@ \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
	test $$(stat -c %s $@) -lt 300000

# The ECO configuration's bench on the patched copies, as CI runs it
eco-bench: eco-sources
	signoff run signoff/prach-eco.toml --only lock,design,bench -j $(CI_THREADS) --out $(CI_OUT)/eco-bench

# Show the ECO's two new bench runs failing on release 1.1's RTL, through a
# scratch configuration that names the release's RTL and bench
ECO_NEW_RUNS := refused_nr refused_lte
eco-bench-demo:
	mkdir -p $(ECO_BUILD)/demo
	python3 -c 'import json; design = json.load(open("eco/design.json")); release = json.load(open("design.json")); \
	  design["files"] = release["files"]; design["bench"]["files"] = release["bench"]["files"]; \
	  design["bench"]["plusargs"] = ["+test=" + name for name in "$(ECO_NEW_RUNS)".split()]; \
	  json.dump(design, open("$(ECO_BUILD)/demo/release.json", "w"), indent=2)'
	printf 'include = ["signoff/prach.limits.toml", "signoff/prach.common.toml"]\nname = "prach-release-rtl"\ndesign = "%s"\n' \
	  $(ECO_BUILD)/demo/release.json > $(ECO_BUILD)/demo/release.toml
	if signoff run $(ECO_BUILD)/demo/release.toml --only bench -j 2 --out $(ECO_BUILD)/demo/bench > $(ECO_BUILD)/demo/bench.log 2>&1; then \
	  cat $(ECO_BUILD)/demo/bench.log; echo "eco-bench-demo: FAIL the new runs passed on release 1.1"; exit 1; fi
	for name in $(ECO_NEW_RUNS); do grep "fail run/test=$$name:" $(ECO_BUILD)/demo/bench.log; done
	echo "eco-bench-demo: PASS both new runs failed on release 1.1's RTL"

# Scheduler unit test of the ECO, its patched bench on the patched scheduler
eco-unit: eco-sources
	SCHEDULER_SOURCE=$(ECO_SOURCES)/rtl/prach_scheduler.sv SCHEDULER_BENCH=$(ECO_SOURCES)/tests/unit/control/scheduler_tb.sv \
	  CONTROL_BUILD=$(ECO_BUILD)/control sh tests/unit/control/run.sh

# Release layout from a clean build, the ECO, its sign-off, and the
# project's own checks of the ECO layout
eco-signoff:
	$(MAKE) clean-flow BUILD=$(BUILD)
	$(MAKE) clean-eco
	$(MAKE) gds BUILD=$(BUILD)
	$(MAKE) eco-synth eco-gds
	status=0; \
	signoff run signoff/prach-eco.toml -D release=$(BUILD) -D eco=$(ECO_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(ECO_BUILD)/signoff || status=$$?; \
	$(MAKE) own-checks FINAL_DEF=$(ECO_FINAL)/prach.def FINAL_GDS=$(ECO_FINAL)/prach.gds CHECK_BUILD=$(ECO_BUILD)/checks \
	  || status=1; \
	exit $$status

# Hand-off views of the ECO layout
eco-handoff:
	$(MAKE) handoff HANDOFF_LAYOUT=$(ECO_FINAL) HANDOFF=build/handoff-eco

clean-eco:
	rm -rf $(ECO_BUILD)/orfs $(ECO_BUILD)/results $(ECO_BUILD)/stamps $(ECO_SOURCES)
