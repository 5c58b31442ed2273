# ECO 1: scan capture on the released layout, in a folder and sign-off configuration of its own

ECO1_DIR ?= build/eco1
ECO1_DEF = $(ECO1_DIR)/final/$(TOP).def
ECO1_GDS = $(ECO1_DIR)/final/$(TOP).gds
ECO1_CONFIG = signoff/ingoda_tae_eco1.toml
CAPTURE_SDC = constraints/ingoda_tae_capture.sdc
# The released database is read, and its DEF stands for it in the stamp, since the database file
# also holds the time it was written.
ECO1_INPUTS = $(FINAL_DEF) flow/settings.tcl flow/rc.tcl flow/spef.tcl flow/repair_cells.tcl flow/eco1.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
ECO1_CELLS = eco1_hold=$(ECO1_DIR)/reports/hold_cells_eco1.rpt

.PHONY: eco1 eco1-checks

eco1: $(ECO1_GDS)

$(ECO1_DIR)/eco1.inputs: $(ECO1_INPUTS) FORCE
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	@sha256sum $(ECO1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DEF): $(ECO1_DIR)/eco1.inputs
	@start=$$(date +%s); \
	ECO1_DIR=$(ECO1_DIR) $(PLACE_ROUTE) flow/eco1.tcl > $(ECO1_DIR)/logs/eco1.log 2>&1 || { tail -30 $(ECO1_DIR)/logs/eco1.log; exit 1; }; \
	echo "eco1 $$(( $$(date +%s) - start )) s" >> $(ECO1_DIR)/reports/times.txt; \
	grep '^eco1:' $(ECO1_DIR)/logs/eco1.log

$(ECO1_GDS): $(ECO1_DEF) flow/gds.py
	FLOW_DIR=$(ECO1_DIR) $(MERGE_GDS) flow/gds.py > $(ECO1_DIR)/logs/gds.log 2>&1 || { tail -30 $(ECO1_DIR)/logs/gds.log; exit 1; }
	tail -1 $(ECO1_DIR)/logs/gds.log
