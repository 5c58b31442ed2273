# ECO 1: scan capture on the released layout, in a folder and sign-off configuration of its own

ECO1_DIR ?= build/eco1
ECO1_DEF = $(ECO1_DIR)/final/$(TOP).def
ECO1_GDS = $(ECO1_DIR)/final/$(TOP).gds
ECO1_CONFIG = signoff/ingoda_tae_eco1.toml
# The released database is read, and its DEF stands for it in the stamp, since the database file
# also holds the time it was written.
ECO1_INPUTS = $(FINAL_DEF) flow/settings.tcl flow/rc.tcl flow/spef.tcl flow/repair_cells.tcl flow/eco_common.tcl flow/eco1.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
ECO1_CELLS = eco1_hold=$(ECO1_DIR)/reports/hold_cells_eco1.rpt

.PHONY: eco1 eco1-checks eco1-trial eco1-picture capture-classes handoff-1.1

eco1: $(ECO1_GDS)

# The stage rules are left out where a finished layout is checked in its own folder.
ifneq ($(FLOW_STAGES),none)
$(ECO1_DIR)/eco1.inputs: $(ECO1_INPUTS) FORCE
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	@sha256sum $(ECO1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DEF): $(ECO1_DIR)/eco1.inputs
	@start=$$(date +%s); \
	ECO1_DIR=$(ECO1_DIR) $(if $(ECO1_HOLD_MARGIN),ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN)) $(PLACE_ROUTE) flow/eco1.tcl > $(ECO1_DIR)/logs/eco1.log 2>&1 || { tail -30 $(ECO1_DIR)/logs/eco1.log; exit 1; }; \
	echo "eco1 $$(( $$(date +%s) - start )) s" >> $(ECO1_DIR)/reports/times.txt; \
	grep '^eco1:' $(ECO1_DIR)/logs/eco1.log

$(ECO1_GDS): $(ECO1_DEF) flow/gds.py
	FLOW_DIR=$(ECO1_DIR) $(MERGE_GDS) flow/gds.py > $(ECO1_DIR)/logs/gds.log 2>&1 || { tail -30 $(ECO1_DIR)/logs/gds.log; exit 1; }
	tail -1 $(ECO1_DIR)/logs/gds.log
endif

# trial
# The stage with a raised hold margin adds cells where the released layout has no capture miss,
# and the sign-off's frozen, placement and routing checks then judge what it did.
ECO1_TRIAL_DIR = build/eco1_trial
ECO1_TRIAL_MARGIN = 0.12

eco1-trial:
	$(MAKE) eco1 ECO1_DIR=$(ECO1_TRIAL_DIR) ECO1_HOLD_MARGIN=$(ECO1_TRIAL_MARGIN)
	sed 's|build/eco1/|$(ECO1_TRIAL_DIR)/|' $(ECO1_CONFIG) > $(ECO1_TRIAL_DIR)/trial.toml
	signoff run $(ECO1_TRIAL_DIR)/trial.toml --only frozen,placement,routing -j $(SIGNOFF_JOBS) --out build/signoff/eco1_trial

# own checks
# They run on the ECO's folder as on a finished layout, with the release's repair lists and the
# ECO's own, and write ECO 1's views into the hand-off folder.
ECO1_CHECKS_DIR = build/checks_eco1
ECO1_SIGNOFF_REPORT = build/signoff/ingoda_tae_eco1/report.json
ECO1_HOLD_CELLS = $(HOLD_CELLS) $(ECO1_CELLS)

ECO1_CONTEXT = FLOW_STAGES=none FLOW_DIR=$(ECO1_DIR) CHECKS_DIR=$(ECO1_CHECKS_DIR) HANDOFF_DIR=build/handoff_1.1 \
  HOLD_CELLS="$(ECO1_HOLD_CELLS)" CORRELATION_MODES="func shift capture" SIGNOFF_REPORT=$(ECO1_SIGNOFF_REPORT)

eco1-checks: eco1
	$(MAKE) own-checks $(ECO1_CONTEXT)

# release 1.1's views, which release 1.2's replace
handoff-1.1: eco1
	$(MAKE) views $(ECO1_CONTEXT)

eco1-picture: eco1
	$(MAKE) routed-picture $(ECO1_CONTEXT)

# capture hold by class of launch and capture clock branch, on the layout in FLOW_DIR
capture-classes: PLACE_THREADS = 4
capture-classes:
	for corner in slow typ fast; do \
	  CORNER=$$corner CLASS_REPORT=$(REPORTS)/capture_classes_$$corner.rpt SPEF_DIR=$(FLOW_DIR)/spef/classes_$$corner \
	    $(PLACE_ROUTE) flow/capture_classes.tcl > $(LOGS)/capture_classes_$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in slow typ fast; do sed -n '1,/^worst hold/p' $(REPORTS)/capture_classes_$$corner.rpt; done; \
	exit $$status
