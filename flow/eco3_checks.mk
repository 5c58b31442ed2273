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

# the chip's views, the integration notes' tables and the picture come from ECO 3's layout
.PHONY: handoff handoff-tables eco3-picture eco3-spare-checks eco3-checks

# The newest six-stream release hands off by default, the derivative under VARIANT=s8 and the
# clock-gated build under VARIANT=s8_gated.
ifeq ($(VARIANT),s8)
handoff: handoff-2.0
else ifeq ($(VARIANT),s8_gated)
handoff: handoff-2.4
else
handoff: eco3
	$(MAKE) handoff-1.3
endif

handoff-tables: eco3
	$(MAKE) integration-tables $(ECO3_CONTEXT)

eco3-picture: eco3
	$(MAKE) routed-picture $(ECO3_CONTEXT)

# check groups
# Each check runs under a '== NAME' header, which the release summary reads, and a group goes on
# past a failed check and ends with a line naming those that failed. The release comparison reads
# the clock tree check's parasitics, so it follows the own checks.
# the hand-off against release 1.2's, written first
ECO3_HANDOFF_CHECKS = \
  run spare-coverage-by-kind eco3-spare-coverage; \
  run def-compare eco3-def-compare; \
  run handoff handoff-1.3; \
  run handoff-scenario-timing -j 3 handoff-scenario-timing $(ECO3_CONTEXT); \
  run lef-compare eco3-lef-compare;

# The spare list leaves out the spares that ECO 3 uses, and the scan checks exempt the flops on it.
ECO3_SPARE_CHECKS = \
  run spare-list spare-list $(ECO3_CONTEXT); \
  run spare-coverage spare-coverage $(ECO3_CONTEXT); \
  echo "== floorplan"; \
  python3 scripts/check_floorplan.py $(FLOW_DIR) --layout $(ECO3_DEF) --spare-list $(ECO3_HANDOFF_DIR)/$(TOP).spares.csv \
    || failed="$$failed floorplan";

# every own check of release 1.2 on ECO 3's layout, the comparison with 1.2 and the bounds
ECO3_OWN_CHECKS = \
  run handoff-timing handoff-timing $(ECO3_CONTEXT); \
  run clock-report clock-report $(ECO3_CONTEXT); \
  run correlation correlation $(ECO3_CONTEXT); \
  $(foreach check,$(OWN_CHECKS),run $(check) check-$(check) $(ECO3_CONTEXT);) \
  run eco2-figures eco2-figures; \
  run release-compare-figures release-compare-1.3; \
  run crosstalk crosstalk $(ECO3_CONTEXT); \
  run crosstalk-analysis crosstalk-analysis $(ECO3_CONTEXT); \
  run crosstalk-check crosstalk-check $(ECO3_CONTEXT); \
  run noise noise $(ECO3_CONTEXT);

eco3-handoff-checks: ECO3_GROUP = ECO 3 hand-off
eco3-handoff-checks: ECO3_GROUP_CHECKS = $(ECO3_HANDOFF_CHECKS)
eco3-spare-checks: ECO3_GROUP = ECO 3 spare
eco3-spare-checks: ECO3_GROUP_CHECKS = $(ECO3_SPARE_CHECKS)
eco3-checks: ECO3_GROUP = ECO 3
eco3-checks: ECO3_GROUP_CHECKS = $(ECO3_HANDOFF_CHECKS) $(ECO3_SPARE_CHECKS) $(ECO3_OWN_CHECKS)

eco3-spare-checks eco3-checks: eco3

eco3-handoff-checks eco3-spare-checks eco3-checks:
	@failed=""; \
	run() { name=$$1; shift; echo "== $$name"; $(MAKE) --no-print-directory "$$@" || failed="$$failed $$name"; }; \
	$(ECO3_GROUP_CHECKS) \
	if [ -n "$$failed" ]; then echo "$(ECO3_GROUP) checks failed:$$failed"; exit 1; fi; \
	echo "$(ECO3_GROUP) checks passed"
