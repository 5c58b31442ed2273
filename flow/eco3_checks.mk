# ECO 3 against release 1.2: spare coverage by kind, the DEF comparison, the hand-off with an SDC
# for every mode and corner, the abstract's pins, and every own check of the release
# The check targets read finished layouts; only handoff, handoff-tables, eco3-picture and the
# eco3-checks group make ECO 3 first.

ECO3_HANDOFF_DIR ?= build/handoff
ECO3_CHECKS_DIR ?= build/checks_eco3
RELEASE12_DIR ?= build/eco2
RELEASE12_DEF = $(RELEASE12_DIR)/final/$(TOP).def
# Release 1.2's abstract is written again from its own database, since ECO 3's views replace its
# hand-off folder.
RELEASE12_HANDOFF_DIR ?= build/handoff_1.2

ECO3_SIGNOFF_REPORT ?= build/signoff/ingoda_tae_eco3/report.json
# lists of the spare cells that ECO 3 uses as hold delay, as NAME=FILE for the hold-repair report
ECO3_HOLD_CELLS ?=
ECO3_CONTEXT = FLOW_STAGES=none FLOW_DIR=$(ECO3_DIR) CHECKS_DIR=$(ECO3_CHECKS_DIR) HANDOFF_DIR=$(ECO3_HANDOFF_DIR) \
  HOLD_CELLS="$(ECO1_HOLD_CELLS) $(ECO2_CELLS) $(ECO3_HOLD_CELLS)" CORRELATION_MODES="func shift capture" \
  SIGNOFF_REPORT=$(ECO3_SIGNOFF_REPORT) SPARE_LIST=$(ECO3_HANDOFF_DIR)/$(TOP).spares.csv

.PHONY: eco3-spare-coverage eco3-def-compare eco3-lef-compare handoff-1.3 eco3-handoff-checks

define require_layout
	@test -f $(1) || { echo "$(2): no layout $(1)"; exit 1; }
endef

# spare coverage by kind
# The allowance file names the regions that a kind may lose, each with its reason.
ECO3_SPARE_ALLOWANCES ?=

eco3-spare-coverage:
	$(call require_layout,$(RELEASE12_DEF),eco3-spare-coverage)
	$(call require_layout,$(ECO3_DEF),eco3-spare-coverage)
	@mkdir -p $(ECO3_CHECKS_DIR)
	@python3 scripts/spare_coverage.py $(RELEASE12_DEF) --by-kind --after $(ECO3_DEF) \
	  $(if $(ECO3_SPARE_ALLOWANCES),--allowances $(ECO3_SPARE_ALLOWANCES)) > $(ECO3_CHECKS_DIR)/spare_coverage_kind.rpt 2>&1; \
	status=$$?; \
	grep -vE '^(BEYOND|  used)' $(ECO3_CHECKS_DIR)/spare_coverage_kind.rpt; \
	echo "regions beyond the rule before and after in $(ECO3_CHECKS_DIR)/spare_coverage_kind.rpt"; \
	exit $$status

# DEF comparison
# Each line of the class file names a changed net, its class and the spare cells it uses.
ECO3_NET_CLASSES ?= $(ECO3_DIR)/net_classes.txt

eco3-def-compare:
	$(call require_layout,$(RELEASE12_DEF),eco3-def-compare)
	$(call require_layout,$(ECO3_DEF),eco3-def-compare)
	@mkdir -p $(ECO3_CHECKS_DIR)
	@python3 scripts/def_compare.py $(RELEASE12_DEF) $(ECO3_DEF) --metal-only --net-classes $(ECO3_NET_CLASSES) \
	  $(if $(wildcard $(ECO3_SIGNOFF_REPORT)),--signoff-report $(ECO3_SIGNOFF_REPORT)) \
	  > $(ECO3_CHECKS_DIR)/def_compare.rpt 2>&1; \
	status=$$?; \
	grep -vE '^(NET|SHIELD) ' $(ECO3_CHECKS_DIR)/def_compare.rpt; \
	echo "every changed net in $(ECO3_CHECKS_DIR)/def_compare.rpt"; \
	exit $$status

# hand-off
# ECO 3's views replace release 1.2's, with the SDCs of every mode and corner beside them
# (flow/flow.mk writes and times those).
handoff-1.3:
	$(call require_layout,$(ECO3_DEF),handoff-1.3)
	$(MAKE) views spare-list handoff-scenario-sdc $(ECO3_CONTEXT)

# The abstract of ECO 3 against release 1.2's: metal changes leave size and pins as they were.
eco3-lef-compare:
	$(call require_layout,$(ECO3_DEF),eco3-lef-compare)
	$(MAKE) $(RELEASE12_HANDOFF_DIR)/$(TOP).lef $(ECO2_CONTEXT) FLOW_DIR=$(RELEASE12_DIR) HANDOFF_DIR=$(RELEASE12_HANDOFF_DIR)
	$(MAKE) $(ECO3_HANDOFF_DIR)/$(TOP).lef $(ECO3_CONTEXT)
	python3 scripts/lef_compare.py $(RELEASE12_HANDOFF_DIR)/$(TOP).lef $(ECO3_HANDOFF_DIR)/$(TOP).lef --antenna-listed

# all of the above on ECO 3, the hand-off written first
eco3-handoff-checks:
	@failed=""; \
	$(MAKE) eco3-spare-coverage || failed="$$failed spare-coverage"; \
	$(MAKE) eco3-def-compare || failed="$$failed def-compare"; \
	$(MAKE) handoff-1.3 || failed="$$failed handoff"; \
	$(MAKE) -j 3 handoff-scenario-timing $(ECO3_CONTEXT) || failed="$$failed scenario-timing"; \
	$(MAKE) eco3-lef-compare || failed="$$failed lef-compare"; \
	if [ -n "$$failed" ]; then echo "ECO 3 hand-off checks failed:$$failed"; exit 1; fi; \
	echo "ECO 3 hand-off checks passed"

# the chip's views, the integration notes' tables and the picture come from ECO 3's layout
.PHONY: handoff handoff-tables eco3-picture eco3-spare-checks eco3-checks

handoff: eco3
	$(MAKE) handoff-1.3

handoff-tables: eco3
	$(MAKE) integration-tables $(ECO3_CONTEXT)

eco3-picture: eco3
	$(MAKE) routed-picture $(ECO3_CONTEXT)

# The spare list leaves out the spares that ECO 3 uses, and the scan checks exempt the flops on it.
eco3-spare-checks: eco3
	@failed=""; \
	$(MAKE) spare-list $(ECO3_CONTEXT) || failed="$$failed spare-list"; \
	$(MAKE) spare-coverage $(ECO3_CONTEXT) || failed="$$failed spare-coverage"; \
	python3 scripts/check_floorplan.py $(FLOW_DIR) --layout $(ECO3_DEF) --spare-list $(ECO3_HANDOFF_DIR)/$(TOP).spares.csv \
	  || failed="$$failed floorplan"; \
	if [ -n "$$failed" ]; then echo "spare checks failed:$$failed"; exit 1; fi

# Every own check of release 1.2 on ECO 3's layout, with the hand-off first, then the crosstalk and
# noise bounds and the explanation of every figure that differs from 1.2's. The own checks keep
# going past a failure, since the release comparison reads the clock tree check's parasitics.
eco3-checks: eco3
	@failed=""; \
	$(MAKE) eco3-handoff-checks || failed="$$failed handoff"; \
	$(MAKE) eco3-spare-checks || failed="$$failed spares"; \
	$(MAKE) -k own-checks $(ECO3_CONTEXT) || failed="$$failed own-checks"; \
	$(MAKE) eco2-figures || failed="$$failed eco2-figures"; \
	$(MAKE) release-compare-1.3 || failed="$$failed release-compare-figures"; \
	$(MAKE) crosstalk $(ECO3_CONTEXT) || failed="$$failed crosstalk"; \
	$(MAKE) crosstalk-analysis $(ECO3_CONTEXT) || failed="$$failed crosstalk-analysis"; \
	$(MAKE) crosstalk-check $(ECO3_CONTEXT) || failed="$$failed crosstalk-check"; \
	$(MAKE) noise $(ECO3_CONTEXT) || failed="$$failed noise"; \
	if [ -n "$$failed" ]; then echo "ECO 3 checks failed:$$failed"; exit 1; fi; \
	echo "ECO 3 checks passed"
