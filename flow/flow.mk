# Layout flow through placement, included by the Makefile after tools/tools.mk

TOP ?= ingoda_tae
FLOW_DIR ?= build/flow
SYNTH_DIR = $(FLOW_DIR)/synth
RTL_DIR ?= rtl
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC = constraints/ingoda_tae_func.sdc
SHIFT_SDC = constraints/ingoda_tae_shift.sdc
SIGNOFF_CONFIG ?= signoff/ingoda_tae.toml

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

export TOP FLOW_DIR SYNTH_DIR SYNTH_THREADS RTL_DIR RTL_FILES

LOGS = $(FLOW_DIR)/logs
REPORTS = $(FLOW_DIR)/reports
NETLIST = $(SYNTH_DIR)/$(TOP).v

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)
FLOORPLAN_INPUTS = $(NETLIST) flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(FUNC_SDC)
PLACE_INPUTS = $(FLOW_DIR)/floorplan.odb flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC)
PICTURE_INPUTS = $(FLOW_DIR)/placed.def flow/settings.tcl flow/picture.tcl

.PHONY: synth floorplan place picture flow-check equivalence flow-early ci-flow flow-clean

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.def
place: $(FLOW_DIR)/placed.def
picture: $(REPORTS)/placed.png

# input stamps
# A stage's stamp holds the hashes of its inputs' content and is rewritten only when they change,
# so a stage reruns after a real change and not after a touch or an identical rebuild.
$(FLOW_DIR)/%.inputs: FORCE
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(TOP) $(RTL_FILES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/synth.inputs: $(SYNTH_INPUTS)
$(FLOW_DIR)/floorplan.inputs: $(FLOORPLAN_INPUTS)
$(FLOW_DIR)/place.inputs: $(PLACE_INPUTS)
$(FLOW_DIR)/picture.inputs: $(PICTURE_INPUTS)

FORCE:

# stages
# Each stage logs to $(LOGS) and adds its run time to $(REPORTS)/times.txt.
define timed
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/times.txt; \
	tail -3 $(LOGS)/$(1).log
endef

$(NETLIST): $(FLOW_DIR)/synth.inputs
	$(call timed,synth,SDC_FILE=$(FUNC_SDC) $(SYNTHESIZE))

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.inputs
	$(call timed,floorplan,$(PLACE_ROUTE) flow/floorplan.tcl)

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/place.inputs
	$(call timed,place,$(PLACE_ROUTE) flow/place.tcl)

# The picture comes from OpenROAD itself, which draws what the router's own build cannot.
$(REPORTS)/placed.png: $(FLOW_DIR)/picture.inputs
	$(call timed,picture,QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.def

# checks of the placed block
flow-check: $(FLOW_DIR)/placed.def
	MODE=func $(PLACE_ROUTE) flow/check.tcl > $(LOGS)/check_func.log 2>&1 || { tail -25 $(LOGS)/check_func.log; exit 1; }
	MODE=shift $(PLACE_ROUTE) flow/check.tcl > $(LOGS)/check_shift.log 2>&1 || { tail -25 $(LOGS)/check_shift.log; exit 1; }
	python3 scripts/check_floorplan.py $(FLOW_DIR)

equivalence: $(FLOW_DIR)/placed.def
	$(call prove_equivalence,$(FLOW_DIR)/placed_func.v,$(realpath $(FLOW_DIR))/equivalence)

flow-early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def

# CI: synthesis and the flow through placement, the checks, equivalence and the early sign-off
ci-flow:
	$(MAKE) place
	$(MAKE) flow-check
	$(MAKE) equivalence
	$(MAKE) flow-early

flow-clean:
	rm -rf $(FLOW_DIR)/*
