# Trial metal-only change on the clock-gated build's layout: a spare clock gate opened and its flop
# used, in a folder of its own and never released

SPARE_TRIAL_FROM = build/s8_gated
SPARE_TRIAL_DIR = build/spare_gate_trial
SPARE_TRIAL_START = $(SPARE_TRIAL_FROM)/final/$(TOP).odb
SPARE_TRIAL_START_DEF = $(SPARE_TRIAL_FROM)/final/$(TOP).def
SPARE_TRIAL_LIST = $(SPARE_TRIAL_DIR)/start_spares.csv
SPARE_TRIAL_CHANGE = $(SPARE_TRIAL_DIR)/change.txt
SPARE_TRIAL_DEF = $(SPARE_TRIAL_DIR)/final/$(TOP).def
SPARE_TRIAL_GDS = $(SPARE_TRIAL_DIR)/final/$(TOP).gds
SPARE_TRIAL_NETLIST = $(SPARE_TRIAL_DIR)/intended/$(TOP).v
SPARE_TRIAL_THREADS = 4
SPARE_TRIAL_SIGNOFF = build/signoff/spare_gate_trial
# the register whose output the spare flop takes
SPARE_TRIAL_SIGNAL = u_sequence_checker.judge_late

.PHONY: spare-gate-trial spare-gate-trial-clock spare-gate-trial-timing

# The trial reads the gated build's finished layout and never starts the flow that makes it.
spare-gate-trial: $(SPARE_TRIAL_GDS) $(SPARE_TRIAL_NETLIST) $(SPARE_TRIAL_DIR)/trial.toml

# The start is a file of the gated build's own flow, so the trial only tests that it is there.
define require_trial_start
	@test -f $(SPARE_TRIAL_START) -a -f $(SPARE_TRIAL_START_DEF) \
	  || { echo "spare-gate-trial: no layout in $(SPARE_TRIAL_FROM)/final, run make VARIANT=s8_gated gds first"; exit 1; }
endef

# the change, chosen on the start layout's own spare list
$(SPARE_TRIAL_CHANGE): scripts/spare_gate_trial.py scripts/spare_list.py scripts/spare_coverage.py
	$(require_trial_start)
	@mkdir -p $(SPARE_TRIAL_DIR)
	python3 scripts/spare_list.py $(SPARE_TRIAL_START_DEF) $(SPARE_TRIAL_LIST) --gates
	python3 scripts/spare_gate_trial.py $(SPARE_TRIAL_START_DEF) $(SPARE_TRIAL_LIST) $(SPARE_TRIAL_SIGNAL) $@

$(SPARE_TRIAL_DEF): PLACE_THREADS = $(SPARE_TRIAL_THREADS)
$(SPARE_TRIAL_DEF): $(SPARE_TRIAL_CHANGE) flow/spare_gate_trial.tcl flow/settings.tcl \
  flow/settings_s8_gated.tcl flow/rc.tcl flow/eco_common.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
	@mkdir -p $(SPARE_TRIAL_DIR)/logs $(SPARE_TRIAL_DIR)/reports
	@start=$$(date +%s); \
	FLOW_DIR=$(SPARE_TRIAL_DIR) VARIANT_SETTINGS=flow/settings_s8_gated.tcl TRIAL_DIR=$(SPARE_TRIAL_DIR) \
	  TRIAL_START=$(SPARE_TRIAL_START) TRIAL_CHANGE=$(SPARE_TRIAL_CHANGE) \
	  $(PLACE_ROUTE) flow/spare_gate_trial.tcl > $(SPARE_TRIAL_DIR)/logs/spare_gate_trial.log 2>&1 \
	  || { tail -30 $(SPARE_TRIAL_DIR)/logs/spare_gate_trial.log; exit 1; }; \
	echo "spare_gate_trial $$(( $$(date +%s) - start )) s" >> $(SPARE_TRIAL_DIR)/reports/times.txt; \
	grep '^spare_gate_trial:' $(SPARE_TRIAL_DIR)/logs/spare_gate_trial.log

$(SPARE_TRIAL_GDS): $(SPARE_TRIAL_DEF) flow/gds.py
	FLOW_DIR=$(SPARE_TRIAL_DIR) $(MERGE_GDS) flow/gds.py > $(SPARE_TRIAL_DIR)/logs/gds.log 2>&1 \
	  || { tail -30 $(SPARE_TRIAL_DIR)/logs/gds.log; exit 1; }
	tail -1 $(SPARE_TRIAL_DIR)/logs/gds.log

# the netlist that the change means, from the gated build's own
$(SPARE_TRIAL_NETLIST): $(SPARE_TRIAL_FROM)/final/$(TOP).v $(SPARE_TRIAL_CHANGE) scripts/eco2_trial_netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/eco2_trial_netlist.py $(SPARE_TRIAL_FROM)/final/$(TOP).v $(SPARE_TRIAL_CHANGE) $@

# The gated build's configuration with the trial's layout and intended netlist. A sed that misses
# its line would leave the start layout in place, so each edited key is checked afterwards.
$(SPARE_TRIAL_DIR)/trial.toml: signoff/$(TOP)_s8_gated.toml flow/spare_gate_trial.mk
	@mkdir -p $(dir $@)
	sed -e 's|^synth = .*|synth = "$(SPARE_TRIAL_NETLIST)"|' \
	  -e 's|^def = .*|def = "$(SPARE_TRIAL_DEF)"|' \
	  -e 's|^gds = .*|gds = "$(SPARE_TRIAL_GDS)"|' \
	  signoff/$(TOP)_s8_gated.toml > $@.new
	@for key in 'synth = "$(SPARE_TRIAL_NETLIST)"' 'def = "$(SPARE_TRIAL_DEF)"' 'gds = "$(SPARE_TRIAL_GDS)"'; do \
	  grep -qF "$$key" $@.new || { echo "spare-gate-trial: no line $$key in $@"; rm $@.new; exit 1; }; \
	done
	signoff validate $@.new
	mv $@.new $@

# Clock arrivals of the opened gate's flop against its domain, in every mode at slow and fast, on
# the trial's own extraction. A session that stops before its verdict fails the target.
spare-gate-trial-clock: PLACE_THREADS = $(SPARE_TRIAL_THREADS)
spare-gate-trial-clock: spare-gate-trial
	@failed=0; \
	for mode in func shift capture; do for corner in slow fast; do \
	  report=$(SPARE_TRIAL_DIR)/reports/clock_tree_$${mode}_$$corner.rpt; \
	  rm -f $$report; \
	  CHECK_DEF=$(SPARE_TRIAL_DEF) MODE=$$mode CORNER=$$corner REPORT=$$report \
	    SPEF='$(SPARE_TRIAL_DIR)/spef/final/{corner}.spef' \
	    $(PLACE_ROUTE) scripts/clock_tree.tcl > $(SPARE_TRIAL_DIR)/logs/clock_tree_$${mode}_$$corner.log 2>&1; \
	  test -f $$report || { echo "spare-gate-trial: the $$mode $$corner clock session stopped"; failed=1; continue; }; \
	  grep -E '^spare flop|: (PASS|FAIL)' $$report; \
	  grep -q '^spare flop' $$report || { echo "spare-gate-trial: no clocked spare flop in $$mode $$corner"; failed=1; }; \
	done; done; \
	exit $$failed

spare-gate-trial-timing: spare-gate-trial
	signoff run $(SPARE_TRIAL_DIR)/trial.toml --only slack -j $(SPARE_TRIAL_THREADS) --out $(SPARE_TRIAL_SIGNOFF)_slack
