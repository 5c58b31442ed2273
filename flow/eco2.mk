# ECO 2: spare cells on release 1.1's layout, in a folder and sign-off configuration of its own

ECO2_DIR ?= build/eco2
ECO2_START = $(ECO1_DIR)/final/$(TOP).odb
ECO2_DEF = $(ECO2_DIR)/final/$(TOP).def
ECO2_GDS = $(ECO2_DIR)/final/$(TOP).gds
ECO2_CONFIG = signoff/ingoda_tae_eco2.toml
CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
# Release 1.1's DEF stands for its database in the stamp, as ECO 1's does for 1.0's.
ECO2_REPAIRS = flow/eco2_crosstalk_repairs.txt
ECO2_INPUTS = $(ECO1_DEF) $(ECO2_REPAIRS) flow/settings.tcl flow/rc.tcl flow/spef.tcl flow/repair_cells.tcl flow/eco_common.tcl \
  flow/eco2_sites.tcl scripts/spare_cells.py scripts/spare_sites.py flow/eco2.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)

.PHONY: eco2

eco2: $(ECO2_GDS)

ifneq ($(FLOW_STAGES),none)
$(ECO2_DIR)/eco2.inputs: $(ECO2_INPUTS) FORCE
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	@sha256sum $(ECO2_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Where the routing of the ties changes a released net, the stage stops and names the places, and
# the next round chooses the sites again with those places kept free, and with the whole cluster
# beside a net that changes a second time. Where a delay cell's routing changes one, the next round
# leaves that endpoint unrepaired.
ECO2_ROUNDS = 10

$(ECO2_DEF): $(ECO2_DIR)/eco2.inputs
	@start=$$(date +%s); \
	ECO2_DIR=$(ECO2_DIR) ECO2_START=$(ECO2_START) $(PLACE_ROUTE) flow/eco2_sites.tcl > $(ECO2_DIR)/logs/eco2_sites.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/logs/eco2_sites.log; exit 1; }; \
	: > $(ECO2_DIR)/avoid.txt; : > $(ECO2_DIR)/dropped.txt; : > $(ECO2_DIR)/reports/spare_sites.rpt; \
	for round in $$(seq $(ECO2_ROUNDS)); do \
	  python3 scripts/spare_sites.py $(ECO2_DIR)/sites $(CELL_LEF) $(ECO2_DIR)/spare_cells.tcl $(ECO2_DIR)/avoid.txt \
	    >> $(ECO2_DIR)/reports/spare_sites.rpt || { tail -3 $(ECO2_DIR)/reports/spare_sites.rpt; exit 1; }; \
	  rm -f $(ECO2_DIR)/conflicts.txt $(ECO2_DIR)/conflict_clusters.txt $(ECO2_DIR)/dropped_now.txt; \
	  if ECO2_DIR=$(ECO2_DIR) ECO2_START=$(ECO2_START) ECO2_REPAIRS=$(ECO2_REPAIRS) ECO2_DROPPED=$(ECO2_DIR)/dropped.txt \
	    $(PLACE_ROUTE) flow/eco2.tcl > $(ECO2_DIR)/logs/eco2.log 2>&1; then \
	    break; \
	  fi; \
	  if [ ! -s $(ECO2_DIR)/conflicts.txt ] && [ ! -s $(ECO2_DIR)/dropped_now.txt ] || [ $$round -eq $(ECO2_ROUNDS) ]; then \
	    tail -30 $(ECO2_DIR)/logs/eco2.log; exit 1; \
	  fi; \
	  echo "eco2: round $$round, $$(awk '{print $$1}' $(ECO2_DIR)/conflicts.txt | sort -u | wc -l) released nets changed beside ties," \
	    "$$(sort -u $(ECO2_DIR)/dropped_now.txt | wc -l) repairs dropped, sites chosen again"; \
	  awk 'NR == FNR { seen[$$1] = 1; next } $$1 in seen' $(ECO2_DIR)/avoid.txt $(ECO2_DIR)/conflict_clusters.txt \
	    > $(ECO2_DIR)/repeated.txt; \
	  cat $(ECO2_DIR)/conflicts.txt $(ECO2_DIR)/repeated.txt >> $(ECO2_DIR)/avoid.txt; \
	  sort -u $(ECO2_DIR)/dropped_now.txt >> $(ECO2_DIR)/dropped.txt; \
	done; \
	awk '{ print $$4 }' $(ECO2_DIR)/reports/hold_cells_eco2.rpt > $(ECO2_DIR)/reports/repair_cells.txt; \
	echo "eco2 $$(( $$(date +%s) - start )) s" >> $(ECO2_DIR)/reports/times.txt; \
	tail -1 $(ECO2_DIR)/reports/spare_sites.rpt; \
	grep '^eco2:' $(ECO2_DIR)/logs/eco2.log

$(ECO2_GDS): $(ECO2_DEF) flow/gds.py
	FLOW_DIR=$(ECO2_DIR) $(MERGE_GDS) flow/gds.py > $(ECO2_DIR)/logs/gds.log 2>&1 || { tail -30 $(ECO2_DIR)/logs/gds.log; exit 1; }
	tail -1 $(ECO2_DIR)/logs/gds.log
endif

# own checks
# As for ECO 1, on ECO 2's folder with the release's repair lists, ECO 2's views in a hand-off
# folder of their own (ECO 3's views are the hand-off) and the spare list, whose scan flops the
# scan checks exempt.
ECO2_CHECKS_DIR = build/checks_eco2
ECO2_SIGNOFF_REPORT = build/signoff/ingoda_tae_eco2/report.json
ECO2_HANDOFF_DIR = build/handoff_1.2
ECO2_SPARE_LIST = $(ECO2_HANDOFF_DIR)/$(TOP).spares.csv

ECO2_CELLS = eco2_hold=$(ECO2_DIR)/reports/hold_cells_eco2.rpt
ECO2_CONTEXT = FLOW_STAGES=none FLOW_DIR=$(ECO2_DIR) CHECKS_DIR=$(ECO2_CHECKS_DIR) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) \
  HOLD_CELLS="$(ECO1_HOLD_CELLS) $(ECO2_CELLS)" CORRELATION_MODES="func shift capture" SIGNOFF_REPORT=$(ECO2_SIGNOFF_REPORT) \
  SPARE_LIST=$(ECO2_SPARE_LIST)

.PHONY: eco2-checks eco2-spare-checks eco1-figures eco2-figures lef-compare handoff-1.2 eco2-picture

# The abstract of release 1.2 against release 1.1's: the spares leave size and pins as they were.
lef-compare: eco1 eco2
	$(MAKE) build/handoff_1.1/$(TOP).lef $(ECO1_CONTEXT)
	$(MAKE) $(ECO2_HANDOFF_DIR)/$(TOP).lef $(ECO2_CONTEXT)
	python3 scripts/lef_compare.py build/handoff_1.1/$(TOP).lef $(ECO2_HANDOFF_DIR)/$(TOP).lef

eco2-spare-checks: eco2
	@failed=""; \
	$(MAKE) spare-list $(ECO2_CONTEXT) || failed="$$failed spare-list"; \
	$(MAKE) spare-coverage $(ECO2_CONTEXT) || failed="$$failed spare-coverage"; \
	python3 scripts/check_floorplan.py $(FLOW_DIR) --layout $(ECO2_DEF) --spare-list $(ECO2_SPARE_LIST) \
	  || failed="$$failed floorplan"; \
	$(MAKE) def-compare || failed="$$failed def-compare"; \
	if [ -n "$$failed" ]; then echo "spare checks failed:$$failed"; exit 1; fi

# Release 1.1's clock and hold-repair figures, for the comparison with 1.2's, and 1.2's for 1.3's
eco1-figures: eco1
	$(MAKE) check-clock-tree clock-report check-hold-repair $(ECO1_CONTEXT)

eco2-figures: eco2
	$(MAKE) check-clock-tree clock-report check-hold-repair $(ECO2_CONTEXT)

eco2-checks: eco2
	@failed=""; \
	$(MAKE) eco2-spare-checks || failed="$$failed spares"; \
	$(MAKE) own-checks $(ECO2_CONTEXT) || failed="$$failed own-checks"; \
	$(MAKE) eco1-figures || failed="$$failed eco1-figures"; \
	$(MAKE) lef-compare || failed="$$failed lef-compare"; \
	$(MAKE) release-compare-figures COMPARE_BEFORE_SIGNOFF=$(ECO1_RECORDED_FIGURES) COMPARE_AFTER_SIGNOFF=$(ECO2_SIGNOFF_REPORT) \
	  || failed="$$failed release-compare-figures"; \
	$(MAKE) crosstalk crosstalk-analysis $(ECO2_CONTEXT) || failed="$$failed crosstalk"; \
	if [ -n "$$failed" ]; then echo "ECO 2 checks failed:$$failed"; exit 1; fi; \
	echo "ECO 2 checks passed"

# Release 1.1's sign-off figures, as its release run recorded them
ECO1_RECORDED_FIGURES = runs/2026-12-25_release_1.1/signoff_figures.json

# Release 1.2's views, kept apart from the hand-off, which is ECO 3's
handoff-1.2: eco2
	$(MAKE) views spare-list $(ECO2_CONTEXT)

eco2-picture: eco2
	$(MAKE) routed-picture $(ECO2_CONTEXT)
