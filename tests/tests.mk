# Verification and continuous-integration targets

SIGNOFF_CONFIG := signoff/prach.toml
CI_OUT := build/ci
CI_THREADS ?= 8

.PHONY: ci ci-function ci-layout function bench unit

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

# Everything that continuous integration runs, in two chains side by side:
# the function checks and unit tests with the ECO's bench, and the layout
# through placement with its checks
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout
	@echo "ci: every step passed"

ci-function:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory eco-unit
	$(MAKE) --no-print-directory eco-bench eco-bench-demo eco-bench-edges

ci-layout:
	$(MAKE) --no-print-directory check-withdrawn-demo
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory timing check-withdrawn check-layout check-layout-demo
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early
