# ECO 3: release 1.2's layout with its crosstalk closed in metal and via layers only

ECO3_DIR ?= build/eco3
ECO3_START = $(ECO2_DIR)/final/$(TOP).odb
ECO3_DEF = $(ECO3_DIR)/final/$(TOP).def
ECO3_GDS = $(ECO3_DIR)/final/$(TOP).gds
ECO3_CONFIG = signoff/ingoda_tae_eco3.toml
ECO3_CHANGES = flow/eco3_changes.txt
ECO3_THREADS = 8
# Release 1.2's DEF stands for its database in the stamp.
ECO3_INPUTS = $(ECO2_DEF) $(ECO3_CHANGES) flow/settings.tcl flow/rc.tcl flow/spef.tcl flow/eco_common.tcl flow/eco3.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)

.PHONY: eco3 eco3-changes

eco3: $(ECO3_GDS)

ifneq ($(FLOW_STAGES),none)
$(ECO3_DIR)/eco3.inputs: $(ECO3_INPUTS) FORCE
	@mkdir -p $(ECO3_DIR)/logs $(ECO3_DIR)/reports
	@sha256sum $(ECO3_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_DEF): PLACE_THREADS = $(ECO3_THREADS)
$(ECO3_DEF): $(ECO3_DIR)/eco3.inputs
	@start=$$(date +%s); \
	ECO3_DIR=$(ECO3_DIR) ECO3_START=$(ECO3_START) ECO3_CHANGES=$(ECO3_CHANGES) \
	  $(PLACE_ROUTE) flow/eco3.tcl > $(ECO3_DIR)/logs/eco3.log 2>&1 || { tail -30 $(ECO3_DIR)/logs/eco3.log; exit 1; }; \
	echo "eco3 $$(( $$(date +%s) - start )) s" >> $(ECO3_DIR)/reports/times.txt; \
	grep '^eco3:' $(ECO3_DIR)/logs/eco3.log

$(ECO3_GDS): $(ECO3_DEF) flow/gds.py
	FLOW_DIR=$(ECO3_DIR) $(MERGE_GDS) flow/gds.py > $(ECO3_DIR)/logs/gds.log 2>&1 || { tail -30 $(ECO3_DIR)/logs/gds.log; exit 1; }
	tail -1 $(ECO3_DIR)/logs/gds.log
endif

# choice of the nets
# The clock nets come from release 1.2's couplings. The data victims come from the paths near a miss
# on a layout with the clock nets alone routed again, since the new clock wiring moves the data
# nets beside it, and the noise victims from the noise bound on a layout with both. The parasitics
# are the hand-off's extraction, whose timing at factor 1 is the sign-off's. The result is written
# to $(ECO3_SELECT)/eco3_changes.txt and compared with the committed list; ECO3_UPDATE=1 copies it
# over.
ECO3_SELECT = build/eco3_select
ECO3_SESSIONS = $(foreach mode,func shift capture,$(foreach corner,slow typ fast,$(mode)_$(corner)))
ECO3_PATH_JOBS = 5
# the path sessions run side by side, one thread each
ECO3_PATH_ROUTE = $(subst -threads $(PLACE_THREADS),-threads 1,$(PLACE_ROUTE))

# parasitics, then the nine path sessions, of the layout in folder $(1) into folder $(2)
define eco3_paths
	FLOW_DIR=$(2) HANDOFF_DIR=$(2) HANDOFF_FROM=$(1) $(EXTRACT) flow/handoff_parasitics.tcl > $(2)/parasitics.log 2>&1 \
	  || { tail -20 $(2)/parasitics.log; exit 1; }
	@status=0; for session in $(ECO3_SESSIONS); do \
	  corner=$${session#*_}; \
	  MODE=$${session%_*} CORNER=$$corner PATHS_DIR=$(2) LAYOUT_DEF=$(1)/$(TOP).def SPEF=$(2)/$(TOP)_$$corner.spef \
	    FLOW_DIR=$(2) $(ECO3_PATH_ROUTE) flow/eco3_paths.tcl > $(2)/paths_$$session.log 2>&1 & \
	  while [ $$(jobs -r | wc -l) -ge $(ECO3_PATH_JOBS) ]; do sleep 1; done; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || { echo "eco3-changes: a path session failed, logs in $(2)"; exit 1; }
endef

eco3-changes: PLACE_THREADS = $(ECO3_THREADS)
eco3-changes: eco2
	@rm -rf $(ECO3_SELECT); mkdir -p $(ECO3_SELECT)/release $(ECO3_SELECT)/clock/paths
	FLOW_DIR=$(ECO3_SELECT)/release HANDOFF_DIR=$(ECO3_SELECT)/release HANDOFF_FROM=$(ECO2_DIR)/final $(EXTRACT) flow/handoff_parasitics.tcl \
	  > $(ECO3_SELECT)/release/parasitics.log 2>&1 || { tail -20 $(ECO3_SELECT)/release/parasitics.log; exit 1; }
	python3 scripts/eco3_select.py clocks $(ECO2_DEF) $(ECO3_SELECT)/release/$(TOP)_slow.spef > $(ECO3_SELECT)/clock_changes.txt
	ECO3_DIR=$(ECO3_SELECT)/clock ECO3_START=$(ECO3_START) ECO3_CHANGES=$(ECO3_SELECT)/clock_changes.txt \
	  FLOW_DIR=$(ECO3_SELECT)/clock $(PLACE_ROUTE) flow/eco3.tcl > $(ECO3_SELECT)/clock/eco3.log 2>&1 \
	  || { tail -30 $(ECO3_SELECT)/clock/eco3.log; exit 1; }
	$(call eco3_paths,$(ECO3_SELECT)/clock/final,$(ECO3_SELECT)/clock/paths)
	python3 scripts/eco3_select.py victims $(ECO3_SELECT)/clock/final/$(TOP).def $(ECO3_SELECT)/clock/paths \
	  $(ECO3_SELECT)/clock/paths/$(TOP)_slow.spef --sessions $(ECO3_SESSIONS) \
	  > $(ECO3_SELECT)/victim_changes.txt 2> $(ECO3_SELECT)/victims.rpt || { cat $(ECO3_SELECT)/victims.rpt; exit 1; }
	cat $(ECO3_SELECT)/clock_changes.txt $(ECO3_SELECT)/victim_changes.txt > $(ECO3_SELECT)/timing_changes.txt
	ECO3_DIR=$(ECO3_SELECT)/timing ECO3_START=$(ECO3_START) ECO3_CHANGES=$(ECO3_SELECT)/timing_changes.txt \
	  FLOW_DIR=$(ECO3_SELECT)/timing $(PLACE_ROUTE) flow/eco3.tcl > $(ECO3_SELECT)/timing.log 2>&1 \
	  || { tail -30 $(ECO3_SELECT)/timing.log; exit 1; }
	$(MAKE) noise FLOW_STAGES=none FLOW_DIR=$(ECO3_SELECT)/timing > $(ECO3_SELECT)/noise.log 2>&1 \
	  || grep -q '^noise bound: FAIL' $(ECO3_SELECT)/timing/noise/noise_bound.rpt || { tail -20 $(ECO3_SELECT)/noise.log; exit 1; }
	python3 scripts/eco3_select.py noise $(ECO3_SELECT)/timing/final/$(TOP).def $(ECO3_SELECT)/timing/noise/noise_bound.rpt \
	  --listed $(ECO3_SELECT)/timing_changes.txt > $(ECO3_SELECT)/noise_changes.txt 2> $(ECO3_SELECT)/noise_victims.rpt \
	  || { cat $(ECO3_SELECT)/noise_victims.rpt; exit 1; }
	@{ echo "# Nets that ECO 3 routes again: name, class and routing rule. Written by make eco3-changes"; \
	  echo "# (scripts/eco3_select.py): the clock nets from release 1.2's couplings, the victims from the"; \
	  echo "# paths near a miss once the clock nets alone are routed again, and the nets near their noise"; \
	  echo "# threshold once those are too."; \
	  cat $(ECO3_SELECT)/timing_changes.txt $(ECO3_SELECT)/noise_changes.txt; } > $(ECO3_SELECT)/eco3_changes.txt
	@tail -1 $(ECO3_SELECT)/noise_victims.rpt
	@tail -1 $(ECO3_SELECT)/victims.rpt
	@if [ "$(ECO3_UPDATE)" = 1 ]; then cp $(ECO3_SELECT)/eco3_changes.txt $(ECO3_CHANGES); echo "eco3-changes: $(ECO3_CHANGES) written"; \
	elif cmp -s $(ECO3_SELECT)/eco3_changes.txt $(ECO3_CHANGES); then echo "eco3-changes: the committed list is this choice"; \
	else diff $(ECO3_CHANGES) $(ECO3_SELECT)/eco3_changes.txt | head -20; echo "eco3-changes: the committed list differs"; exit 1; fi
