# ECO 2: spare cells on release 1.1's layout, in a folder and sign-off configuration of its own

ECO2_DIR ?= build/eco2
ECO2_START = $(ECO1_DIR)/final/$(TOP).odb
ECO2_DEF = $(ECO2_DIR)/final/$(TOP).def
ECO2_GDS = $(ECO2_DIR)/final/$(TOP).gds
ECO2_CONFIG = signoff/ingoda_tae_eco2.toml
CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
# Release 1.1's DEF stands for its database in the stamp, as ECO 1's does for 1.0's.
ECO2_INPUTS = $(ECO1_DEF) flow/settings.tcl flow/rc.tcl flow/spef.tcl flow/repair_cells.tcl flow/eco_timing.tcl \
  flow/eco2_sites.tcl scripts/spare_sites.py flow/eco2.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)

.PHONY: eco2

eco2: $(ECO2_GDS)

ifneq ($(FLOW_STAGES),none)
$(ECO2_DIR)/eco2.inputs: $(ECO2_INPUTS) FORCE
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	@sha256sum $(ECO2_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Where the routing of the ties changes a released net, the stage stops and names the places, and
# the next round chooses the sites again with those places kept free.
ECO2_ROUNDS = 10

$(ECO2_DEF): $(ECO2_DIR)/eco2.inputs
	@start=$$(date +%s); \
	ECO2_DIR=$(ECO2_DIR) ECO2_START=$(ECO2_START) $(PLACE_ROUTE) flow/eco2_sites.tcl > $(ECO2_DIR)/logs/eco2_sites.log 2>&1 \
	  || { tail -30 $(ECO2_DIR)/logs/eco2_sites.log; exit 1; }; \
	: > $(ECO2_DIR)/avoid.txt; : > $(ECO2_DIR)/reports/spare_sites.rpt; \
	for round in $$(seq $(ECO2_ROUNDS)); do \
	  python3 scripts/spare_sites.py $(ECO2_DIR)/sites $(CELL_LEF) $(ECO2_DIR)/spare_cells.tcl $(ECO2_DIR)/avoid.txt \
	    >> $(ECO2_DIR)/reports/spare_sites.rpt || { tail -3 $(ECO2_DIR)/reports/spare_sites.rpt; exit 1; }; \
	  rm -f $(ECO2_DIR)/conflicts.txt; \
	  if ECO2_DIR=$(ECO2_DIR) ECO2_START=$(ECO2_START) $(PLACE_ROUTE) flow/eco2.tcl > $(ECO2_DIR)/logs/eco2.log 2>&1; then \
	    break; \
	  fi; \
	  if [ ! -s $(ECO2_DIR)/conflicts.txt ] || [ $$round -eq $(ECO2_ROUNDS) ]; then tail -30 $(ECO2_DIR)/logs/eco2.log; exit 1; fi; \
	  echo "eco2: round $$round, $$(awk '{print $$1}' $(ECO2_DIR)/conflicts.txt | sort -u | wc -l) released nets changed, sites chosen again"; \
	  cat $(ECO2_DIR)/conflicts.txt >> $(ECO2_DIR)/avoid.txt; \
	done; \
	echo "eco2 $$(( $$(date +%s) - start )) s" >> $(ECO2_DIR)/reports/times.txt; \
	tail -1 $(ECO2_DIR)/reports/spare_sites.rpt; \
	grep '^eco2:' $(ECO2_DIR)/logs/eco2.log

$(ECO2_GDS): $(ECO2_DEF) flow/gds.py
	FLOW_DIR=$(ECO2_DIR) $(MERGE_GDS) flow/gds.py > $(ECO2_DIR)/logs/gds.log 2>&1 || { tail -30 $(ECO2_DIR)/logs/gds.log; exit 1; }
	tail -1 $(ECO2_DIR)/logs/gds.log
endif
