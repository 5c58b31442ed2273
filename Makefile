# Ingoda-TAE build
SHELL := /bin/bash
TOP := ingoda_tae
CONFIG := signoff/$(TOP).toml
BUILD := build

-include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk

.PHONY: bench function mutants coverage model model-test ci

# bench on the RTL, with the locked limits and the design description
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

# bench, coverage and mutants together, as CI runs them
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

model-test:
	python3 -m pytest -q model

# what CI runs on every landing
ci: model-test function ci-flow
