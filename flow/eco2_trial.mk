# Trial metal-only change on release 1.2's layout, in a folder of its own and never released

ECO2_TRIAL_DIR = build/eco2_trial
ECO2_TRIAL_START = $(ECO2_DIR)/final/$(TOP).odb
ECO2_TRIAL_CHANGE = flow/eco2_trial_change.txt
ECO2_TRIAL_DEF = $(ECO2_TRIAL_DIR)/final/$(TOP).def
ECO2_TRIAL_GDS = $(ECO2_TRIAL_DIR)/final/$(TOP).gds
ECO2_TRIAL_NETLIST = $(ECO2_TRIAL_DIR)/intended/$(TOP).v
ECO2_TRIAL_THREADS = 4
ECO2_TRIAL_SIGNOFF = build/signoff/eco2_trial

# The sign-off's frozen check keeps the base layers, and its layers key names the layers that must
# not change, so it holds everything above Metal5 and leaves Metal1 to Metal5 and their vias free.
# The clock tree is judged in a run of its own, because the spare flop is a new sink.
ECO2_TRIAL_KEEP = "base_layers", "ports", "pins", "pin_order", "outline", "placement"
ECO2_TRIAL_LAYERS = "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"

.PHONY: eco2-trial eco2-trial-frozen eco2-trial-clock-tree eco2-trial-equiv eco2-trial-timing

# The trial reads ECO 2's finished layout and never starts the flow that makes it.
eco2-trial: $(ECO2_TRIAL_GDS) $(ECO2_TRIAL_NETLIST) $(ECO2_TRIAL_DIR)/trial.toml $(ECO2_TRIAL_DIR)/clock_tree.toml

$(ECO2_TRIAL_START):
	@echo "eco2-trial: no layout $@, run make eco2 first"; exit 1

$(ECO2_TRIAL_DEF): PLACE_THREADS = $(ECO2_TRIAL_THREADS)
$(ECO2_TRIAL_DEF): $(ECO2_TRIAL_START) $(ECO2_TRIAL_CHANGE) flow/eco2_trial.tcl flow/settings.tcl flow/rc.tcl \
  flow/eco_common.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
	@mkdir -p $(ECO2_TRIAL_DIR)/logs $(ECO2_TRIAL_DIR)/reports
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO2_TRIAL_DIR) TRIAL_DIR=$(ECO2_TRIAL_DIR) TRIAL_START=$(ECO2_TRIAL_START) TRIAL_CHANGE=$(ECO2_TRIAL_CHANGE) \
	  $(PLACE_ROUTE) flow/eco2_trial.tcl > $(ECO2_TRIAL_DIR)/logs/eco2_trial.log 2>&1 \
	  || { tail -30 $(ECO2_TRIAL_DIR)/logs/eco2_trial.log; exit 1; }; \
	echo "eco2_trial $$(( $$(date +%s) - start )) s" >> $(ECO2_TRIAL_DIR)/reports/times.txt; \
	grep '^eco2_trial:' $(ECO2_TRIAL_DIR)/logs/eco2_trial.log

$(ECO2_TRIAL_GDS): $(ECO2_TRIAL_DEF) flow/gds.py
	FLOW_DIR=$(ECO2_TRIAL_DIR) $(MERGE_GDS) flow/gds.py > $(ECO2_TRIAL_DIR)/logs/gds.log 2>&1 \
	  || { tail -30 $(ECO2_TRIAL_DIR)/logs/gds.log; exit 1; }
	tail -1 $(ECO2_TRIAL_DIR)/logs/gds.log

# the netlist that the change means, from release 1.2's netlist
$(ECO2_TRIAL_NETLIST): $(ECO2_DIR)/final/$(TOP).v $(ECO2_TRIAL_CHANGE) scripts/eco2_trial_netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/eco2_trial_netlist.py $(ECO2_DIR)/final/$(TOP).v $(ECO2_TRIAL_CHANGE) $@

# configuration
# Release 1.2's configuration with the trial's layout and intended netlist, and a frozen table on
# release 1.2's DEF that keeps the base layers. A sed that misses its line would leave 1.2's
# layout in place, so each edited key is checked afterwards.
$(ECO2_TRIAL_DIR)/trial.toml: $(ECO2_CONFIG) flow/eco2_trial.mk
	@mkdir -p $(dir $@)
	sed -e 's|^synth = .*|synth = "$(ECO2_TRIAL_NETLIST)"|' \
	  -e 's|^def = .*|def = "$(ECO2_TRIAL_DEF)"|' \
	  -e 's|^gds = .*|gds = "$(ECO2_TRIAL_GDS)"|' \
	  -e 's|^start = .*|start = "$(ECO2_DEF)"|' \
	  -e 's|^keep = .*|keep = [$(ECO2_TRIAL_KEEP)]\nlayers = [$(ECO2_TRIAL_LAYERS)]|' \
	  -e '/^except = \["spare_\*"\]/d' \
	  -e 's|^reason = "spare cells for later metal-only changes.*|reason = "trial change on release 1.2 on Metal1 to Metal5 and their vias only"|' \
	  $(ECO2_CONFIG) > $@.new
	@for key in 'reason = "trial change' 'synth = "$(ECO2_TRIAL_NETLIST)"' 'def = "$(ECO2_TRIAL_DEF)"' \
	  'gds = "$(ECO2_TRIAL_GDS)"' 'start = "$(ECO2_DEF)"' 'keep = [$(ECO2_TRIAL_KEEP)]' 'layers = ['; do \
	  grep -qF "$$key" $@.new || { echo "eco2-trial: no line $$key in $@"; rm $@.new; exit 1; }; \
	done
	signoff validate $@.new
	mv $@.new $@

$(ECO2_TRIAL_DIR)/clock_tree.toml: $(ECO2_TRIAL_DIR)/trial.toml
	sed 's|^keep = .*|keep = [$(ECO2_TRIAL_KEEP), "clock_tree"]|' $< > $@
	grep -qF 'keep = [$(ECO2_TRIAL_KEEP), "clock_tree"]' $@ || { rm $@; exit 1; }

# judgement, a run and folder for each
eco2-trial-frozen: eco2-trial
	signoff run $(ECO2_TRIAL_DIR)/trial.toml --only frozen,routing -j $(ECO2_TRIAL_THREADS) \
	  --out $(ECO2_TRIAL_SIGNOFF)_frozen

# Expected to fail on the spare flop, a sink that the start's tree does not have.
eco2-trial-clock-tree: eco2-trial
	signoff run $(ECO2_TRIAL_DIR)/clock_tree.toml --only frozen -j $(ECO2_TRIAL_THREADS) \
	  --out $(ECO2_TRIAL_SIGNOFF)_clock_tree

eco2-trial-equiv: eco2-trial
	signoff run $(ECO2_TRIAL_DIR)/trial.toml --only equiv -j $(ECO2_TRIAL_THREADS) --out $(ECO2_TRIAL_SIGNOFF)_equiv

eco2-trial-timing: eco2-trial
	signoff run $(ECO2_TRIAL_DIR)/trial.toml --only slack,electrical -j $(ECO2_TRIAL_THREADS) \
	  --out $(ECO2_TRIAL_SIGNOFF)_timing
