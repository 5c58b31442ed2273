# Release 1.2 against release 1.1: the two final DEFs, and the sign-off and own-check figures

COMPARE_DIR ?= build/compare

# def-compare
# ECO 2's final DEF against release 1.1's, which is the sign-off's [frozen] start. The sign-off's
# nets_rerouted is compared once its report exists.
COMPARE_START_DEF ?= build/eco1/final/$(TOP).def
COMPARE_FINAL_DEF ?= build/eco2/final/$(TOP).def
COMPARE_REPAIR_LIST ?= build/eco2/reports/repair_cells.txt
COMPARE_SIGNOFF_REPORT ?= $(wildcard build/signoff/ingoda_tae_eco2/report.json)

.PHONY: def-compare release-compare-figures

# Both targets read finished layouts and reports and never start the flow that makes them.
def-compare:
	@mkdir -p $(COMPARE_DIR)
	@python3 scripts/def_compare.py $(COMPARE_START_DEF) $(COMPARE_FINAL_DEF) --repair-list $(COMPARE_REPAIR_LIST) \
	  $(if $(COMPARE_SIGNOFF_REPORT),--signoff-report $(COMPARE_SIGNOFF_REPORT)) > $(COMPARE_DIR)/def_compare.rpt 2>&1; \
	status=$$?; cat $(COMPARE_DIR)/def_compare.rpt; exit $$status

# release-compare-figures
COMPARE_BEFORE_SIGNOFF ?= build/signoff/ingoda_tae_eco1/report.json
COMPARE_AFTER_SIGNOFF ?= build/signoff/ingoda_tae_eco2/report.json
COMPARE_BEFORE_CHECKS ?= build/checks_eco1
COMPARE_AFTER_CHECKS ?= build/checks_eco2
COMPARE_BEFORE_REPORTS ?= build/eco1/reports
COMPARE_AFTER_REPORTS ?= build/eco2/reports
COMPARE_SPARE_LIST ?= $(HANDOFF_DIR)/$(TOP).spares.csv
# the sign-off's power check runs at the typical corner
COMPARE_POWER_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

release-compare-figures:
	@mkdir -p $(COMPARE_DIR)
	@python3 scripts/release_compare.py \
	  --before-signoff $(COMPARE_BEFORE_SIGNOFF) --after-signoff $(COMPARE_AFTER_SIGNOFF) \
	  --before-checks $(COMPARE_BEFORE_CHECKS) --after-checks $(COMPARE_AFTER_CHECKS) \
	  --before-reports $(COMPARE_BEFORE_REPORTS) --after-reports $(COMPARE_AFTER_REPORTS) \
	  --before-layout $(COMPARE_START_DEF) --after-layout $(COMPARE_FINAL_DEF) \
	  --spare-list $(COMPARE_SPARE_LIST) --repair-list $(COMPARE_REPAIR_LIST) --liberty $(COMPARE_POWER_LIB) \
	  > $(COMPARE_DIR)/release_compare.rpt 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|MISS)|^release compare' $(COMPARE_DIR)/release_compare.rpt || tail -20 $(COMPARE_DIR)/release_compare.rpt; \
	echo "rules and every figure in $(COMPARE_DIR)/release_compare.rpt"; \
	exit $$status

# An earlier release's sign-off figures, kept from its release run's report, since a release run
# signs off the newest release alone:
# make recorded-figures RECORDED_REPORT=<that run's report.json> RECORDED_FIGURES=<file in its run record>
RECORDED_REPORT ?= build/signoff/ingoda_tae_eco1/report.json
RECORDED_FIGURES ?= $(ECO1_RECORDED_FIGURES)

.PHONY: recorded-figures

recorded-figures:
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  json.dump({"name": report["name"], "verdict": report["verdict"], "figures": report["figures"]}, \
	    open(sys.argv[2], "w"), indent=1, sort_keys=True)' $(RECORDED_REPORT) $(RECORDED_FIGURES)
