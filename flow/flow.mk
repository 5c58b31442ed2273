# Layout flow from synthesis to GDS and the hand-off views, included by the Makefile after tools/tools.mk

TOP ?= ingoda_tae
FLOW_DIR ?= build/flow
SYNTH_DIR = $(FLOW_DIR)/synth
RTL_DIR ?= rtl
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
FUNC_SDC = constraints/ingoda_tae_func.sdc
SHIFT_SDC = constraints/ingoda_tae_shift.sdc
CAPTURE_SDC = constraints/ingoda_tae_capture.sdc
SIGNOFF_CONFIG ?= signoff/ingoda_tae.toml

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

export TOP FLOW_DIR SYNTH_DIR SYNTH_THREADS RTL_DIR RTL_FILES

# Sessions on a finished layout write their logs, reports, stamps and parasitics into WORK_DIR,
# which is the layout's own folder unless a check that only reads the layout names another.
WORK_DIR ?= $(FLOW_DIR)
LOGS = $(WORK_DIR)/logs
REPORTS = $(WORK_DIR)/reports
NETLIST = $(SYNTH_DIR)/$(TOP).v

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(UNGATED_REGISTERS)
FLOORPLAN_INPUTS = $(NETLIST) flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(FUNC_SDC) $(VARIANT_SETTINGS) \
  $(if $(VARIANT_SETTINGS),flow/clock_gates.tcl $(UNGATED_REGISTERS))
PLACE_INPUTS = $(FLOW_DIR)/floorplan.odb flow/settings.tcl flow/rc.tcl flow/spef.tcl flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(VARIANT_SETTINGS) \
  $(if $(VARIANT_SETTINGS),flow/spares_base.tcl scripts/spare_base.py scripts/spare_cells.py scripts/spare_coverage.py flow/eco_common.tcl)
PICTURE_INPUTS = $(FLOW_DIR)/placed.def flow/settings.tcl flow/picture.tcl $(VARIANT_SETTINGS)
CTS_INPUTS = $(FLOW_DIR)/placed.def flow/settings.tcl flow/rc.tcl flow/spef.tcl flow/cts.tcl flow/clock_arrivals.tcl $(FUNC_SDC) $(SHIFT_SDC) $(VARIANT_SETTINGS) \
  $(if $(VARIANT_SETTINGS),flow/clock_rule.tcl)
REPAIR_INPUTS = $(FLOW_DIR)/cts.def flow/settings.tcl flow/rc.tcl flow/spef.tcl flow/repair.tcl flow/repair_cells.tcl $(FUNC_SDC) $(SHIFT_SDC) $(VARIANT_SETTINGS) $(if $(VARIANT_SETTINGS),$(CAPTURE_SDC))
ROUTE_INPUTS = $(FLOW_DIR)/repaired.def flow/settings.tcl flow/rc.tcl flow/spef.tcl flow/route.tcl flow/repair_cells.tcl $(ROUTED_REPAIR) $(FUNC_SDC) $(SHIFT_SDC) $(VARIANT_SETTINGS) $(if $(VARIANT_SETTINGS),$(CAPTURE_SDC) flow/noise_drivers.tcl)
ECO_INPUTS = $(ROUTED_DB) flow/settings.tcl flow/rc.tcl flow/spef.tcl flow/eco_common.tcl flow/eco.tcl flow/repair_cells.tcl $(FUNC_SDC) $(SHIFT_SDC) $(VARIANT_SETTINGS) $(if $(VARIANT_SETTINGS),$(CAPTURE_SDC)) $(CROSSTALK_HOLD_REPAIRS) \
  $(if $(VARIANT_SETTINGS),flow/spares_base.tcl scripts/spare_base.py scripts/spare_cells.py scripts/spare_coverage.py flow/noise_drivers.tcl)
GDS_INPUTS = $(FINAL_DEF) flow/gds.py
ROUTED_PICTURE_INPUTS = $(FINAL_DEF) flow/settings.tcl flow/picture.tcl $(VARIANT_SETTINGS)
ROUTED_DB = $(FLOW_DIR)/routed.odb
FINAL_DEF = $(FLOW_DIR)/final/$(TOP).def
# the ECO stage's cells, for the hold-repair report
ECO_CELLS = eco_hold,eco_fix,eco_xtalk=$(FLOW_DIR)/reports/hold_cells_eco.rpt
FINAL_GDS = $(FLOW_DIR)/final/$(TOP).gds
MERGE_GDS = klayout -zz -r

.PHONY: synth floorplan place picture cts repair route eco corner-timing correlation extraction-calibration gds routed-picture flow-check equivalence flow-early ci-flow flow-clean views signoff own-checks clock-report

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.def
place: $(FLOW_DIR)/placed.def
picture: $(REPORTS)/placed.png
cts: $(FLOW_DIR)/cts.def
repair: $(FLOW_DIR)/repaired.def
route: $(ROUTED_DB)
eco: $(FINAL_DEF)
gds: $(FINAL_GDS)
routed-picture: $(REPORTS)/routed.png

# input stamps
# A stage's stamp holds the hashes of its inputs' content and is rewritten only when they change,
# so a stage reruns after a real change and not after a touch or an identical rebuild.
define stamp_inputs
@mkdir -p $(@D) $(LOGS) $(REPORTS)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo "$(TOP) $(RTL_FILES)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/%.inputs: FORCE
	$(stamp_inputs)

ifneq ($(WORK_DIR),$(FLOW_DIR))
$(WORK_DIR)/%.inputs: FORCE
	$(stamp_inputs)
endif

$(FLOW_DIR)/synth.inputs: $(SYNTH_INPUTS)
$(FLOW_DIR)/floorplan.inputs: $(FLOORPLAN_INPUTS)
$(FLOW_DIR)/place.inputs: $(PLACE_INPUTS)
$(FLOW_DIR)/picture.inputs: $(PICTURE_INPUTS)
$(FLOW_DIR)/cts.inputs: $(CTS_INPUTS)
$(FLOW_DIR)/repair.inputs: $(REPAIR_INPUTS)
$(FLOW_DIR)/route.inputs: $(ROUTE_INPUTS)
$(FLOW_DIR)/eco.inputs: $(ECO_INPUTS)
$(FLOW_DIR)/gds.inputs: $(GDS_INPUTS)
$(FLOW_DIR)/routed_picture.inputs: $(ROUTED_PICTURE_INPUTS)

FORCE:

# stages
# Each stage logs to $(LOGS) and adds its run time to $(REPORTS)/times.txt.
define timed
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/times.txt; \
	tail -3 $(LOGS)/$(1).log
endef

# A layout's own checks and views may run on a finished layout in another folder (FLOW_STAGES=none),
# which then has no stage rules that could rebuild it there.
ifneq ($(FLOW_STAGES),none)
ifneq ($(WORK_DIR),$(FLOW_DIR))
$(error WORK_DIR serves the checks of a finished layout and needs FLOW_STAGES=none)
endif

$(NETLIST): $(FLOW_DIR)/synth.inputs
	$(call timed,synth,SDC_FILE=$(FUNC_SDC) $(SYNTHESIZE))

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.inputs
	$(call timed,floorplan,$(PLACE_ROUTE) flow/floorplan.tcl)

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/place.inputs
	$(call timed,place,$(PLACE_ROUTE) flow/place.tcl)

$(FLOW_DIR)/cts.def: $(FLOW_DIR)/cts.inputs
	$(call timed,cts,$(PLACE_ROUTE) flow/cts.tcl)

$(FLOW_DIR)/repaired.def: $(FLOW_DIR)/repair.inputs
	$(call timed,repair,$(PLACE_ROUTE) flow/repair.tcl)

$(ROUTED_DB): $(FLOW_DIR)/route.inputs
	$(call timed,route,$(PLACE_ROUTE) flow/route.tcl)

$(FINAL_DEF): $(FLOW_DIR)/eco.inputs
	$(call timed,eco,$(PLACE_ROUTE) flow/eco.tcl)

$(FINAL_GDS): $(FLOW_DIR)/gds.inputs
	$(call timed,gds,$(MERGE_GDS) flow/gds.py)

# The pictures come from OpenROAD itself, which draws what the router's own build cannot.
$(REPORTS)/placed.png: $(FLOW_DIR)/picture.inputs
	$(call timed,picture,PICTURE=placed QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl)
endif

$(REPORTS)/routed.png: $(FLOW_DIR)/routed_picture.inputs
	$(call timed,routed_picture,PICTURE=routed QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.def

# checks of the placed block
CHECK_MODES ?= func shift

flow-check: $(FLOW_DIR)/placed.def
	for mode in $(CHECK_MODES); do \
	  MODE=$$mode $(PLACE_ROUTE) flow/check.tcl > $(LOGS)/check_$$mode.log 2>&1 || { tail -25 $(LOGS)/check_$$mode.log; exit 1; }; \
	done
	python3 scripts/check_floorplan.py $(FLOW_DIR) $(if $(SPARE_LIST),--spare-list $(SPARE_LIST))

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

# the same for the eight-stream derivative and its clock-gated build, each in its own build folder
.PHONY: ci-flow-s8 ci-flow-s8-gated
ci-flow-s8:
	$(MAKE) ci-flow VARIANT=s8

ci-flow-s8-gated:
	$(MAKE) ci-flow VARIANT=s8_gated

# hand-off views
# The views come from the finished layout in FLOW_DIR (the chip's come from ECO 1's, see
# flow/eco1.mk). Parasitics are extracted by OpenROAD from the DEF with the kit's rules, as the
# sign-off extracts them, and each Liberty model is written in a session of its own.
HANDOFF_FROM ?= $(FLOW_DIR)/final
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(WORK_DIR)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture
TEST_MODES = shift capture
TEST_CORNERS ?= slow fast
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
FUNC_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
TEST_LIBERTY = $(foreach mode,$(TEST_MODES),$(foreach corner,$(TEST_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_LIBERTY = $(FUNC_LIBERTY) $(TEST_LIBERTY)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/$(TOP).v \
  $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/hold_repair.rpt
EXTRACT = openroad -exit -no_splash -no_init -threads $(PLACE_THREADS)
# The hand-off's timing sessions run in OpenSTA, which reads the views as the sign-off does. The
# router's timer takes a reference pin's late arrival into an output port's hold check, and read
# one such path of release 2.0 72 ps below the sign-off.
TIMER = sta -no_splash -exit
handoff_sdc_of = $(if $(filter func,$(1)),$(FUNC_SDC),$(if $(filter shift,$(1)),$(SHIFT_SDC),$(CAPTURE_SDC)))

$(WORK_DIR)/handoff_parasitics.inputs: $(HANDOFF_FROM)/$(TOP).def flow/settings.tcl flow/spef.tcl flow/handoff_parasitics.tcl
$(WORK_DIR)/handoff_abstract.inputs: $(HANDOFF_FROM)/$(TOP).odb flow/settings.tcl flow/handoff_abstract.tcl
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(WORK_DIR)/handoff_$(corner).inputs: $(HANDOFF_FROM)/$(TOP).odb \
  $(HANDOFF_DIR)/$(TOP)_$(corner).spef $(HANDOFF_WORK)/model_func.sdc flow/settings.tcl flow/handoff.tcl))
$(foreach mode,$(TEST_MODES),$(foreach corner,$(TEST_CORNERS),$(eval $(WORK_DIR)/handoff_$(mode)_$(corner).inputs: \
  $(HANDOFF_FROM)/$(TOP).odb $(HANDOFF_DIR)/$(TOP)_$(corner).spef $(HANDOFF_WORK)/model_$(mode).sdc flow/settings.tcl flow/handoff.tcl)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(WORK_DIR)/handoff_arrivals_$(mode)_$(corner).inputs: \
  $(HANDOFF_FROM)/$(TOP).def $(HANDOFF_DIR)/$(TOP)_$(corner).spef flow/settings.tcl flow/handoff_arrivals.tcl $(call handoff_sdc_of,$(mode)))))

views: $(filter-out %/hold_repair.rpt,$(HANDOFF_VIEWS)) check-hold-repair
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	ls -l $(HANDOFF_VIEWS)

$(HANDOFF_SPEF) &: $(WORK_DIR)/handoff_parasitics.inputs
	@mkdir -p $(HANDOFF_DIR)
	$(call timed,handoff_parasitics,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FROM=$(HANDOFF_FROM) $(EXTRACT) flow/handoff_parasitics.tcl)

# constraints
# The signed-off constraints take the reference pins of their mean-arrival budgets from the
# sign-off's own helper. The hand-off's copies name the pins, which are measured here on the
# layout's extracted wires, one OpenROAD session for each mode and corner.
$(HANDOFF_WORK)/arrivals_%.tsv: $(WORK_DIR)/handoff_arrivals_%.inputs
	@mkdir -p $(@D)
	$(call timed,handoff_arrivals_$*,MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_FROM=$(HANDOFF_FROM) SPEF=$(HANDOFF_DIR)/$(TOP)_$(lastword $(subst _, ,$*)).spef ARRIVALS=$@ \
	  $(EXTRACT) flow/handoff_arrivals.tcl)

$(foreach mode,$(HANDOFF_MODES),$(eval $(HANDOFF_DIR)/$(TOP)_$(mode).sdc: $(call handoff_sdc_of,$(mode)) scripts/handoff_sdc.py \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals_$(mode)_$(corner).tsv)))

$(HANDOFF_SDC):
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_sdc.py $(call handoff_sdc_of,$(HANDOFF_MODE)) $@ --mode $(HANDOFF_MODE) \
	  $(foreach corner,$(HANDOFF_CORNERS),--arrivals $(corner)=$(HANDOFF_WORK)/arrivals_$(HANDOFF_MODE)_$(corner).tsv) \
	  --layout $(HANDOFF_FROM)/$(TOP).def --derivation $(HANDOFF_WORK)/reference_pins_$(HANDOFF_MODE).tsv
$(foreach mode,$(HANDOFF_MODES),$(eval $(HANDOFF_DIR)/$(TOP)_$(mode).sdc: HANDOFF_MODE = $(mode)))

# The models' constraints have no driving cells, which would count the slow library's input
# buffer into every arc of every corner's model.
$(HANDOFF_WORK)/model_%.sdc: $(HANDOFF_DIR)/$(TOP)_%.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Beside each mode's SDC, one for each mode and corner holds that corner's reference pins and is
# read with nothing set before it.
SCENARIOS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
SCENARIO_SDC = $(foreach scenario,$(SCENARIOS),$(HANDOFF_DIR)/$(TOP)_$(scenario).sdc)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc: $(call handoff_sdc_of,$(mode)) scripts/handoff_sdc.py \
  $(foreach other,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals_$(mode)_$(other).tsv) ; \
	@mkdir -p $(HANDOFF_DIR) ; \
	python3 scripts/handoff_sdc.py $(call handoff_sdc_of,$(mode)) $$@ --mode $(mode) --corner $(corner) \
	  $(foreach other,$(HANDOFF_CORNERS),--arrivals $(other)=$(HANDOFF_WORK)/arrivals_$(mode)_$(other).tsv) \
	  --layout $(HANDOFF_FROM)/$(TOP).def)))

.PHONY: handoff-scenario-sdc
handoff-scenario-sdc: $(SCENARIO_SDC)
	@for sdc in $(SCENARIO_SDC); do test -s $$sdc || { echo "handoff: $$sdc is missing or empty"; exit 1; }; done
	ls -l $(SCENARIO_SDC)

# Liberty models: the functional one of each corner, and the test modes' at TEST_CORNERS
$(HANDOFF_DIR)/$(TOP)_%.lib: $(WORK_DIR)/handoff_%.inputs
	$(call timed,handoff_$*,MODE=func CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FROM=$(HANDOFF_FROM) \
	  MODEL_SDC=$(HANDOFF_WORK)/model_func.sdc $(PLACE_ROUTE) flow/handoff.tcl)

$(foreach mode,$(TEST_MODES),$(foreach corner,$(TEST_CORNERS),$(eval \
$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib: $(WORK_DIR)/handoff_$(mode)_$(corner).inputs ; \
	$$(call timed,handoff_$(mode)_$(corner),MODE=$(mode) CORNER=$(corner) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FROM=$(HANDOFF_FROM) \
	  MODEL_SDC=$(HANDOFF_WORK)/model_$(mode).sdc $(PLACE_ROUTE) flow/handoff.tcl))))

$(HANDOFF_DIR)/$(TOP).lef: $(WORK_DIR)/handoff_abstract.inputs
	@mkdir -p $(HANDOFF_DIR)
	$(call timed,handoff_abstract,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_FROM=$(HANDOFF_FROM) $(PLACE_ROUTE) flow/handoff_abstract.tcl)

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FROM)/$(TOP).gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_FROM)/$(TOP).v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Worst setup and hold of every mode and corner in a session that reads the hand-off views alone,
# against the sign-off's figures of the same layout
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_REPORT)
HANDOFF_CHECK_MODES ?= $(CORRELATION_MODES)
# Its hold figures also stand in the hold-repair report.
HANDOFF_TIMING = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(REPORTS)/handoff_timing_$(mode)_$(corner).rpt))

own-checks:: handoff-timing

$(HANDOFF_TIMING): PLACE_THREADS = 4
$(HANDOFF_TIMING): $(REPORTS)/handoff_timing_%.rpt: $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF_DIR)/$(TOP).v flow/handoff_timing.tcl
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $@
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) HANDOFF_DIR=$(HANDOFF_DIR) TIMING_REPORT=$@ \
	  $(TIMER) flow/handoff_timing.tcl > $(LOGS)/handoff_timing_$*.log 2>&1 \
	  || { echo "handoff timing: the $* session failed, log in $(LOGS)/handoff_timing_$*.log"; exit 1; }

.PHONY: handoff-timing
handoff-timing: $(HANDOFF_TIMING)
	python3 scripts/handoff_timing.py $(REPORTS) $(HANDOFF_SIGNOFF_REPORT) --modes $(HANDOFF_CHECK_MODES)

# The same from each scenario's SDC, in a one-thread session of its own that must have read that
# file and nothing set before it
CHECKS_DIR ?= build/checks
SCENARIO_TIMING_DIR ?= $(CHECKS_DIR)/handoff_scenarios
SCENARIO_TIMING = $(foreach scenario,$(SCENARIOS),$(SCENARIO_TIMING_DIR)/handoff_timing_$(scenario).rpt)

$(SCENARIO_TIMING): PLACE_THREADS = 1
$(SCENARIO_TIMING): $(SCENARIO_TIMING_DIR)/handoff_timing_%.rpt: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_SPEF) \
  $(HANDOFF_DIR)/$(TOP).v flow/handoff_timing.tcl
	@mkdir -p $(@D)
	@rm -f $@
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) HANDOFF_DIR=$(HANDOFF_DIR) TIMING_REPORT=$@ \
	  SCENARIO_SDC=1 timeout $(CHECK_TIMEOUT) $(TIMER) flow/handoff_timing.tcl > $(@D)/handoff_timing_$*.log 2>&1 \
	  || { echo "handoff timing: the $* session failed, log in $(@D)/handoff_timing_$*.log"; exit 1; }

.PHONY: handoff-scenario-timing
handoff-scenario-timing: $(SCENARIO_TIMING)
	python3 scripts/handoff_timing.py $(SCENARIO_TIMING_DIR) $(HANDOFF_SIGNOFF_REPORT) --modes $(HANDOFF_CHECK_MODES) \
	  --scenario-sdc $(TOP)

# functional margin
# The functional SDC gives the scan ports half a period against the mean clock arrival, a
# placeholder since scan_en is held low, and the sign-off's worst func setup starts there. Each
# corner's session leaves out every path from a scan input port and every path into a scan data
# pin, both found by name in the netlist and the Liberty, and reports the worst of the rest.
FUNCTIONAL_MARGIN = $(foreach corner,$(HANDOFF_CORNERS),$(REPORTS)/functional_margin_$(corner).rpt)

$(FUNCTIONAL_MARGIN): PLACE_THREADS = 4
$(FUNCTIONAL_MARGIN): $(REPORTS)/functional_margin_%.rpt: $(HANDOFF_DIR)/$(TOP)_func_%.sdc $(HANDOFF_DIR)/$(TOP)_%.spef \
  $(HANDOFF_DIR)/$(TOP).v flow/functional_margin.tcl
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $@
	CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) MARGIN_REPORT=$@ timeout $(CHECK_TIMEOUT) $(PLACE_ROUTE) flow/functional_margin.tcl \
	  > $(LOGS)/functional_margin_$*.log 2>&1 \
	  || { echo "functional margin: the $* session failed, log in $(LOGS)/functional_margin_$*.log"; exit 1; }

.PHONY: functional-margin
functional-margin: $(FUNCTIONAL_MARGIN)
	python3 scripts/functional_margin.py $(FUNCTIONAL_MARGIN) --signoff $(HANDOFF_SIGNOFF_REPORT)

# The integration notes' tables of port timing, clock insertion, reference pins and pins are
# rewritten from the views, and committed with the page. A release laid out afresh adds its own
# tables through INTEGRATION_TABLE_INPUTS and INTEGRATION_TABLE_OPTIONS.
.PHONY: integration-tables
integration-tables: $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SDC) $(INTEGRATION_TABLE_INPUTS)
	python3 scripts/integration_tables.py $(HANDOFF_DIR) doc/integration.rst \
	  $(foreach mode,$(HANDOFF_MODES),--reference-pins $(HANDOFF_WORK)/reference_pins_$(mode).tsv) $(INTEGRATION_TABLE_OPTIONS)

# release 2.0
# The eight-stream derivative hands off from its own finished layout in build/s8, in the context
# that its own checks read the views in, so that both see the same files.
.PHONY: handoff-2.0 handoff-tables-2.0
ifneq ($(VARIANT),s8)
handoff-2.0 handoff-tables-2.0:
	$(MAKE) $@ VARIANT=s8
else
handoff-2.0: $(FINAL_GDS)
	$(MAKE) views spare-list handoff-scenario-sdc $(S8_CONTEXT) PLACE_THREADS=$(S8_THREADS)

handoff-tables-2.0: $(FINAL_GDS)
	$(MAKE) integration-tables $(S8_CONTEXT) PLACE_THREADS=$(S8_THREADS)
endif

# release 2.4
# The clock-gated build hands off from build/s8_gated in the same way.
.PHONY: handoff-2.4 handoff-tables-2.4
ifneq ($(VARIANT),s8_gated)
handoff-2.4 handoff-tables-2.4:
	$(MAKE) $@ VARIANT=s8_gated
else
handoff-2.4: $(FINAL_GDS)
	$(MAKE) views spare-list handoff-scenario-sdc $(S8_CONTEXT) PLACE_THREADS=$(S8_THREADS)

handoff-tables-2.4: $(FINAL_GDS)
	$(MAKE) integration-tables $(S8_CONTEXT) PLACE_THREADS=$(S8_THREADS)
endif

# sign-off
# The whole run judges the final layout, and the project's own checks follow whatever its verdict.
# Other makefiles add their checks as further own-checks:: rules.
SIGNOFF_JOBS ?= 8
# A whole run records its figures in runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
# the views of the released layout that its own checks write
RELEASE_VIEWS = build/release_views

# The newest release, the clock-gated eight-stream block (2.4), is signed off whole with its own
# checks. Releases 1.0 to 2.2 were built from earlier RTL and 2.3 with other clock tree settings,
# so they rebuild to their records, and their whole runs below give their released figures, only
# at commit 495bee5 (1.0 to 2.1), 3a3ce98 (2.2) or 4b5be3e (2.3).
# The own checks' output is kept, and every check that failed must be a row of the pending list
# under the design's name (DESIGN/CHECK), a key without a colon, which the sign-off leaves to the
# project.
OWN_CHECK_LOG = build/own_checks.log
OWN_CHECK_SUMMARY = build/own_checks_summary.txt
# the make runs of the own checks that exited non-zero, one a line
OWN_CHECK_FAILED = build/own_checks_failed.txt
SIGNOFF_LOG = build/signoff_run.log
PENDING = signoff/pending
S8_CONFIG = signoff/$(TOP)_s8.toml

# the derivative's final layout and GDS, from its own make
S8_FINAL = build/s8/final/$(TOP).def build/s8/final/$(TOP).gds
ifneq ($(VARIANT),s8)
$(S8_FINAL) &: FORCE
	$(MAKE) VARIANT=s8 gds
endif

# the clock-gated build's final layout and GDS
S8_GATED_CONFIG = signoff/$(TOP)_s8_gated.toml
S8_GATED_FINAL = build/s8_gated/final/$(TOP).def build/s8_gated/final/$(TOP).gds
ifneq ($(VARIANT),s8_gated)
$(S8_GATED_FINAL) &: FORCE
	$(MAKE) VARIANT=s8_gated gds
endif

signoff: $(S8_GATED_FINAL)
signoff: RELEASE_CONFIG = $(S8_GATED_CONFIG)
signoff: RELEASE_CHECKS = s8-checks VARIANT=s8_gated
signoff-2.0: $(S8_FINAL)
signoff-2.0: RELEASE_CONFIG = $(S8_CONFIG)
signoff-2.0: RELEASE_CHECKS = s8-checks
signoff-1.3: eco3
signoff-1.3: RELEASE_CONFIG = $(ECO3_CONFIG)
signoff-1.3: RELEASE_CHECKS = eco3-checks

# Make runs every line that calls $(MAKE) even under make -n, so the sign-off stands on a line of its
# own and the lines hand their results on in files. The run ends with the sign-off's verdict line
# and then the own checks'.
signoff signoff-2.0 signoff-1.3:
	@mkdir -p $(dir $(OWN_CHECK_LOG))
	@rm -f $(OWN_CHECK_LOG) $(OWN_CHECK_FAILED) $(SIGNOFF_LOG)
	set -o pipefail; signoff run $(RELEASE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG) \
	  || echo "signoff run exited $$?" >> $(SIGNOFF_LOG)
	set -o pipefail; $(MAKE) $(RELEASE_CHECKS) 2>&1 | tee -a $(OWN_CHECK_LOG) || echo $(RELEASE_CHECKS) >> $(OWN_CHECK_FAILED)
	@status=0; \
	python3 scripts/own_check_summary.py $(OWN_CHECK_LOG) $(PENDING) --design $(basename $(notdir $(RELEASE_CONFIG))) \
	  --status $$(test -s $(OWN_CHECK_FAILED) && echo 1 || echo 0) > $(OWN_CHECK_SUMMARY) || status=1; \
	head -n -1 $(OWN_CHECK_SUMMARY); \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOG) | tail -1); \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
	! grep -q '^signoff run exited' $(SIGNOFF_LOG) || status=1; \
	echo "$${verdict:-the sign-off printed no SIGNOFF line, see $(SIGNOFF_LOG)}"; \
	tail -1 $(OWN_CHECK_SUMMARY); \
	exit $$status

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-2.0

signoff-1.0: $(FINAL_GDS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) own-checks HANDOFF_DIR=$(RELEASE_VIEWS) || status=1; \
	exit $$status

signoff-1.1: eco1
	status=0; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status

signoff-1.2: eco2
	status=0; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) eco2-checks || status=1; \
	exit $$status

own-checks:: clock-report

# SRAM clock advance and clock targets of the routed block, in each mode at the slow and the fast corner
# A session that stops before its closing line fails the target, since its report may be missing or
# an older run's.
CLOCK_REPORTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/clocks_$(mode)_$(corner).rpt))
clock-report: $(FINAL_DEF)
	@mkdir -p $(LOGS) $(REPORTS)
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner WORK_DIR=$(WORK_DIR) $(PLACE_ROUTE) flow/clock_report.tcl > $(LOGS)/clocks_$${mode}_$$corner.log 2>&1; \
	  tail -1 $(LOGS)/clocks_$${mode}_$$corner.log; \
	  tail -1 $(LOGS)/clocks_$${mode}_$$corner.log | grep -qE "^clocks $$mode $$corner: (targets met|[0-9]+ misses)$$" \
	    || { echo "clock report: the $$mode $$corner session did not finish"; status=2; }; \
	done; done; \
	[ $$status -eq 0 ] || exit $$status; \
	grep -h '^FIGURE' $(CLOCK_REPORTS); \
	grep -h MISS $(CLOCK_REPORTS); found=$$?; \
	[ $$found -ne 2 ] || exit 2; \
	[ $$found -ne 0 ] || { echo "clock report: FAIL"; exit 1; }; \
	echo "clock report: PASS"

# worst slack of the final layout in each mode at each corner, on the flow's own extraction
CORRELATION_MODES ?= func shift
# sessions side by side, 0 for all at once
CORNER_TIMING_JOBS ?= 0
corner-timing: PLACE_THREADS = 2
corner-timing: $(FINAL_DEF)
	@mkdir -p $(LOGS) $(REPORTS)
	printf '%s\n' $(foreach mode,$(CORRELATION_MODES),$(foreach corner,slow typ fast,$(mode)_$(corner))) | \
	  xargs -P $(CORNER_TIMING_JOBS) -I SESSION bash -c 'MODE=$${0%_*} CORNER=$${0#*_} WORK_DIR=$(WORK_DIR) \
	    $(PLACE_ROUTE) flow/corner_timing.tcl > $(LOGS)/corner_$$0.log 2>&1' SESSION

# The flow's own slack against the sign-off's, on the layout that the last whole run judged
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json

own-checks:: correlation

correlation: corner-timing
	python3 scripts/correlation.py $(REPORTS) $(SIGNOFF_REPORT) $(shell echo $(CORRELATION_MODES) | tr ' ' ,)

# Per-metal factors of the flow's extraction against the sign-off's parasitics of the same layout,
# for extraction_capacitance and extraction_resistance. The eleven SPEF files go once read.
CALIBRATION_SPEF ?= $(dir $(SIGNOFF_REPORT))parasitics/typ_1p20V_25C.spef
extraction-calibration: PLACE_THREADS = 1
extraction-calibration: $(FINAL_DEF)
	@mkdir -p $(LOGS) $(REPORTS)
	WORK_DIR=$(WORK_DIR) $(PLACE_ROUTE) flow/extraction_calibration.tcl > $(LOGS)/extraction_calibration.log 2>&1 \
	  || { tail -5 $(LOGS)/extraction_calibration.log; exit 2; }
	python3 scripts/extraction_calibration.py $(WORK_DIR)/calibration $(CALIBRATION_SPEF) > $(REPORTS)/extraction_calibration.rpt; \
	  status=$$?; cat $(REPORTS)/extraction_calibration.rpt; rm -f $(WORK_DIR)/calibration/*.spef; exit $$status

flow-clean:
	rm -rf $(FLOW_DIR)/*

# scan_en's paths in capture at each corner, on the hand-off extraction, by kind of endpoint
SCAN_ENABLE_REPORTS = $(foreach corner,$(HANDOFF_CORNERS),$(REPORTS)/scan_enable_$(corner).rpt)
.PHONY: scan-enable-paths
scan-enable-paths: $(SCAN_ENABLE_REPORTS)
	@for corner in $(HANDOFF_CORNERS); do \
	  grep "endpoints worst" $(REPORTS)/scan_enable_$$corner.rpt | sed "s/^/$$corner /"; \
	done

$(REPORTS)/scan_enable_%.rpt: $(FINAL_DEF) $(HANDOFF_DIR)/$(TOP)_%.spef $(CAPTURE_SDC) flow/scan_enable_paths.tcl
	@mkdir -p $(REPORTS)
	CORNER=$* DEF=$(FINAL_DEF) SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef REPORT=$@ \
	  $(EXTRACT) flow/scan_enable_paths.tcl > $(LOGS)/scan_enable_$*.log 2>&1 || { tail -20 $(LOGS)/scan_enable_$*.log; exit 1; }
