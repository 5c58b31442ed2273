# Ingoda-TAE build
SHELL := /bin/bash
TOP := ingoda_tae
CONFIG := signoff/$(TOP).toml
BUILD := build

# A derivative builds with its own settings: make VARIANT=s8 ...
VARIANT ?=
-include flow/variant_$(VARIANT).mk

-include tools/tools.mk
-include flow/flow.mk
-include flow/eco1.mk
-include flow/eco2.mk
-include flow/eco2_trial.mk
-include flow/spare_gate_trial.mk
-include flow/eco3.mk
-include flow/crosstalk.mk
-include flow/noise.mk
-include flow/decap_trial.mk
-include flow/records.mk
-include scripts/checks.mk
-include flow/compare.mk
-include flow/spares.mk
-include flow/congestion.mk
-include flow/eco3_checks.mk
-include flow/s8_checks.mk
-include flow/power.mk

.PHONY: bench bench-s8 bench-wind function function-s8 mutants mutants-s8 coverage coverage-s8
.PHONY: stream-package model model-test ci

SIGNOFF_JOBS ?= 8

# The eight-stream derivative runs the same function checks on its own configuration. Its
# targets end in -s8 and its reports in _s8.
S8_FUNCTION = bench-s8 function-s8 mutants-s8 coverage-s8
$(S8_FUNCTION): CONFIG = signoff/$(TOP)_s8.toml
$(S8_FUNCTION): REPORT_SUFFIX = _s8

# bench on the RTL, with the locked limits and the design description
bench bench-s8:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench$(REPORT_SUFFIX)

# PPS tolerance at four second boundaries. The run winds local time over 10^7 clk_ref edges for
# each, which is beyond the sign-off's time budget for the bench.
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

bench-wind:
	@mkdir -p $(BUILD)/bench_wind
	@$(BENCH_SIMULATE) $(KIT_MODELS)/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_udp.v $(SRAM_MODELS) \
	  $(RTL_FILES) $(BENCH_FILES) --top ingoda_tae_tb +test=pps_tolerance +wind \
	  > $(BUILD)/bench_wind/run.log 2>&1; \
	status=$$?; \
	grep -E '^(BENCH|FIGURE)|MISMATCH' $(BUILD)/bench_wind/run.log | head -20; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^$$' $(BUILD)/bench_wind/run.log | tail -1)" != "BENCH PASS" ]; then \
	  echo "bench-wind: FAIL"; exit 1; \
	fi; \
	echo "bench-wind: PASS"

mutants mutants-s8:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants$(REPORT_SUFFIX)

# bench, coverage and mutants together, as CI runs them
function function-s8:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/function$(REPORT_SUFFIX)

coverage coverage-s8:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage$(REPORT_SUFFIX)

# the derivative's package is the released one with only the stream count changed
stream-package:
	python3 scripts/stream_package.py rtl/ingoda_tae_pkg.sv rtl/s8/ingoda_tae_pkg.sv --streams 8 --check

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

model-test:
	python3 -m pytest -q model

# what CI runs on every landing
# The layouts of releases 1.0 to 2.1 come from an earlier RTL and are built at commit 495bee5 only.
ci: model-test stream-package function function-s8 bench-wind ci-flow-s8-gated
