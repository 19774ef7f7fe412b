# Verification and continuous-integration targets

SIGNOFF_CONFIG := signoff/prach.toml
CI_OUT := build/ci
CI_THREADS ?= 8

.PHONY: ci ci-function ci-layout function bench unit cases-headroom bench-edges bench-demo

# Bench on the RTL through the sign-off command, with its lock and design checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(CI_THREADS) --out $(CI_OUT)/bench

# Bench, coverage and mutants
# The goals stay with the whole sign-off run: they include the frozen
# outline, which only a layout measures, and a run without it fails them.
# The bench still prints the workload's latency figures here.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/function

# Unit tests of each unit against its model
unit:
	python3 tests/unit/transform/run.py
	python3 tests/unit/correlation/run.py
	bash tests/unit/memory/run.sh
	python3 tests/unit/frontend/run.py $(DECIM_MULTIPLIERS)
	bash tests/unit/control/run.sh

# Regenerate the headroom case, which stops where the model's detections
# differ from those of the exact chain
cases-headroom:
	python3 tests/generate_cases.py headroom

# Scratch configuration for bench runs outside the sign-off bench and its
# time: $(call runs_config,FOLDER,NAME,RUNS,SCHEDULER), where SCHEDULER
# replaces rtl/prach_scheduler.sv when it is given
define runs_config
	mkdir -p $1
	python3 -c 'import json; design = json.load(open("design.json")); \
	  design["files"] = [("$4" or name) if name == "rtl/prach_scheduler.sv" else name for name in design["files"]]; \
	  design["bench"]["plusargs"] = ["+test=" + name for name in "$3".split()]; \
	  json.dump(design, open("$1/$2.json", "w"), indent=2)'
	printf 'include = ["signoff/prach.limits.toml", "signoff/prach.common.toml"]\nname = "prach-$2"\ndesign = "%s"\n' \
	  $1/$2.json > $1/$2.toml
endef

# Runs one beat below and at each refusal threshold, and a refusal just
# after an overrun of the running slot
EDGE_RUNS := refused_lte_edge taken_lte_edge refused_nr_edge taken_nr_edge refused_after_overrun
bench-edges:
	$(call runs_config,$(CI_OUT)/edges,edges,$(EDGE_RUNS))
	signoff run $(CI_OUT)/edges/edges.toml --only bench -j 4 --out $(CI_OUT)/edges/bench

# Show every refused run failing on a scheduler that takes an arm while the
# technology's capture runs, as release 1.1 did: the two runs of the sign-off
# bench and the three outside it
REFUSED_RUNS := refused_nr refused_lte refused_lte_edge refused_nr_edge refused_after_overrun
bench-demo:
	mkdir -p $(CI_OUT)/demo/rtl
	cp rtl/prach_scheduler.sv $(CI_OUT)/demo/rtl/prach_scheduler.sv
	patch -s -d $(CI_OUT)/demo -p1 < tests/faults/refused_arm_taken.patch
	$(call runs_config,$(CI_OUT)/demo,arm-taken,$(REFUSED_RUNS),$(CI_OUT)/demo/rtl/prach_scheduler.sv)
	if signoff run $(CI_OUT)/demo/arm-taken.toml --only bench -j 4 --out $(CI_OUT)/demo/bench > $(CI_OUT)/demo/bench.log 2>&1; then \
	  cat $(CI_OUT)/demo/bench.log; echo "bench-demo: FAIL the refused runs passed on a scheduler that takes the arm"; exit 1; fi
	for name in $(REFUSED_RUNS); do grep "fail run/test=$$name:" $(CI_OUT)/demo/bench.log; done
	echo "bench-demo: PASS every refused run failed on a scheduler that takes the arm"

# Everything that continuous integration runs, in two chains side by side:
# the function checks and unit tests, and the layout through placement with
# its checks
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout
	@echo "ci: every step passed"

ci-function:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory unit cases-headroom
	$(MAKE) --no-print-directory bench-demo bench-edges
	$(MAKE) --no-print-directory known-data known-data-demo

ci-layout:
	$(MAKE) --no-print-directory check-withdrawn-demo
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory timing check-withdrawn check-layout check-layout-demo
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory known-data-netlist NETLIST=$(BUILD)/results/synth/prach.v
	$(MAKE) --no-print-directory early
