# Release 1.2 against release 1.1: the two final DEFs, and the sign-off and own-check figures

COMPARE_DIR ?= build/compare

# def-compare
# ECO 2's final DEF against release 1.1's, which is the sign-off's [frozen] start. The sign-off's
# nets_rerouted is compared once its report exists.
COMPARE_START_DEF ?= build/eco1/final/$(TOP).def
COMPARE_FINAL_DEF ?= build/eco2/final/$(TOP).def
COMPARE_REPAIR_LIST ?= build/eco2/reports/repair_cells.txt
COMPARE_SIGNOFF_REPORT ?= $(wildcard build/signoff/ingoda_tae_eco2/report.json)

.PHONY: def-compare release-compare-figures

# Both targets read finished layouts and reports and never start the flow that makes them.
def-compare:
	@mkdir -p $(COMPARE_DIR)
	@python3 scripts/def_compare.py $(COMPARE_START_DEF) $(COMPARE_FINAL_DEF) --repair-list $(COMPARE_REPAIR_LIST) \
	  $(if $(COMPARE_SIGNOFF_REPORT),--signoff-report $(COMPARE_SIGNOFF_REPORT)) > $(COMPARE_DIR)/def_compare.rpt 2>&1; \
	status=$$?; cat $(COMPARE_DIR)/def_compare.rpt; exit $$status

# release-compare-figures
COMPARE_BEFORE_SIGNOFF ?= build/signoff/ingoda_tae_eco1/report.json
COMPARE_AFTER_SIGNOFF ?= build/signoff/ingoda_tae_eco2/report.json
COMPARE_BEFORE_CHECKS ?= build/checks_eco1
COMPARE_AFTER_CHECKS ?= build/checks_eco2
COMPARE_BEFORE_REPORTS ?= build/eco1/reports
COMPARE_AFTER_REPORTS ?= build/eco2/reports
COMPARE_SPARE_LIST ?= $(HANDOFF_DIR)/$(TOP).spares.csv
# the sign-off's power check runs at the typical corner
COMPARE_POWER_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

release-compare-figures:
	@mkdir -p $(COMPARE_DIR)
	@python3 scripts/release_compare.py \
	  --before-signoff $(COMPARE_BEFORE_SIGNOFF) --after-signoff $(COMPARE_AFTER_SIGNOFF) \
	  --before-checks $(COMPARE_BEFORE_CHECKS) --after-checks $(COMPARE_AFTER_CHECKS) \
	  --before-reports $(COMPARE_BEFORE_REPORTS) --after-reports $(COMPARE_AFTER_REPORTS) \
	  --before-layout $(COMPARE_START_DEF) --after-layout $(COMPARE_FINAL_DEF) \
	  --spare-list $(COMPARE_SPARE_LIST) --repair-list $(COMPARE_REPAIR_LIST) --liberty $(COMPARE_POWER_LIB) \
	  > $(COMPARE_DIR)/release_compare.rpt 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|MISS)|^release compare' $(COMPARE_DIR)/release_compare.rpt || tail -20 $(COMPARE_DIR)/release_compare.rpt; \
	echo "rules and every figure in $(COMPARE_DIR)/release_compare.rpt"; \
	exit $$status

# An earlier release's sign-off figures, kept from its release run's report, since a release run
# signs off the newest release alone:
# make recorded-figures RECORDED_REPORT=<that run's report.json> RECORDED_FIGURES=<file in its run record>
RECORDED_REPORT ?= build/signoff/ingoda_tae_eco1/report.json
RECORDED_FIGURES ?= $(ECO1_RECORDED_FIGURES)

.PHONY: recorded-figures

recorded-figures:
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  json.dump({"name": report["name"], "verdict": report["verdict"], "figures": report["figures"]}, \
	    open(sys.argv[2], "w"), indent=1, sort_keys=True)' $(RECORDED_REPORT) $(RECORDED_FIGURES)

# release-compare-1.3
# ECO 3 against release 1.2: a change in metal and via layers only, so every figure that moves is
# held to what the two layouts give. Both DEFs are extracted as for the hand-off, and timer sessions
# on each layout list the clock arrival and slew at every clock pin and the slack at every endpoint
# on three kinds of parasitics: the hand-off's (as the sign-off), the clock tree check's own
# extraction, and the flow's (as the clock report extracts).
COMPARE13_DIR ?= build/compare_1.3
COMPARE13_BEFORE_RECORD ?= runs/2026-12-25_release_1.2/signoff_figures.json
# Power follows the bench's activity, and the bench has changed since 1.2's record (it runs at
# six and eight streams). 1.2's power figures are therefore measured again on its rebuilt layout
# with the current bench, and replace the recorded ones, so that both sides share one workload.
COMPARE13_BEFORE_POWER ?= build/signoff/eco2_power/report.json
COMPARE13_BEFORE_SIGNOFF ?= $(COMPARE13_DIR)/before_figures.json
COMPARE13_AFTER_SIGNOFF ?= build/signoff/ingoda_tae_eco3/report.json
COMPARE13_BEFORE_CHECKS ?= build/checks_eco2
COMPARE13_AFTER_CHECKS ?= build/checks_eco3
COMPARE13_BEFORE_FLOW ?= $(ECO2_DIR)
COMPARE13_AFTER_FLOW ?= $(ECO3_DIR)
COMPARE13_BEFORE_REPORTS ?= $(COMPARE13_BEFORE_FLOW)/reports
COMPARE13_AFTER_REPORTS ?= $(COMPARE13_AFTER_FLOW)/reports
COMPARE13_NET_CLASSES ?= $(COMPARE13_AFTER_FLOW)/net_classes.txt
COMPARE13_JOBS ?= 4
COMPARE13_SRAM_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

COMPARE13_SESSIONS = $(foreach mode,func shift capture,$(foreach corner,slow typ fast,handoff_$(mode)_$(corner))) \
  $(foreach mode,func shift,$(foreach corner,slow typ fast,check_$(mode)_$(corner))) \
  $(foreach mode,func shift,$(foreach corner,slow fast,flow_$(mode)_$(corner)))
COMPARE13_TABLES = $(foreach side,before after,\
  $(addprefix $(COMPARE13_DIR)/$(side)/,$(addsuffix .tsv,$(COMPARE13_SESSIONS))))
COMPARE13_INPUTS = flow/settings.tcl flow/rc.tcl flow/spef.tcl flow/handoff_parasitics.tcl flow/release_timing.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(COMPARE13_NET_CLASSES)

# Each side's stamp holds the hashes of its layout and of the scripts, and changes only with them.
# The layouts are no prerequisites, so that a layout stage is never started from here.
define compare13_side
$(COMPARE13_DIR)/$(1).inputs: FORCE
	@mkdir -p $(COMPARE13_DIR)/$(1)
	@sha256sum $(2)/final/$(TOP).def $(2)/final/$(TOP).odb $(COMPARE13_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(foreach corner,slow typ fast,$(COMPARE13_DIR)/$(1)/$(TOP)_$(corner).spef) &: PLACE_THREADS = 2
$(foreach corner,slow typ fast,$(COMPARE13_DIR)/$(1)/$(TOP)_$(corner).spef) &: $(COMPARE13_DIR)/$(1).inputs
	FLOW_DIR=$(2) HANDOFF_DIR=$(COMPARE13_DIR)/$(1) HANDOFF_FROM=$(2)/final $$(EXTRACT) flow/handoff_parasitics.tcl \
	  > $(COMPARE13_DIR)/$(1)/parasitics.log 2>&1 || { tail -20 $(COMPARE13_DIR)/$(1)/parasitics.log; exit 1; }

$(COMPARE13_DIR)/$(1)/%.tsv: PLACE_THREADS = 1
$(COMPARE13_DIR)/$(1)/%.tsv: $(COMPARE13_DIR)/$(1).inputs $(COMPARE13_DIR)/$(1)/$(TOP)_typ.spef $(3)/extracted.spef
	@rm -f $$@
	@kind=$$(word 1,$$(subst _, ,$$*)); corner=$$(word 3,$$(subst _, ,$$*)); \
	spef=$$$$( [ $$$$kind = handoff ] && echo $(COMPARE13_DIR)/$(1)/$(TOP)_$$$$corner.spef; \
	  [ $$$$kind = check ] && echo $(3)/extracted.spef ); \
	FLOW_DIR=$(2) MODE=$$(word 2,$$(subst _, ,$$*)) CORNER=$$$$corner TIMING_SPEF=$$$$spef \
	  TIMING_WORK=$(COMPARE13_DIR)/$(1)/spef_$$* TIMING_TABLE=$$@ CLOCK_NETS=$(COMPARE13_NET_CLASSES) \
	  ALL_SLEWS=$$(if $$(filter handoff_func_typ,$$*),1,0) \
	  timeout $(CHECK_TIMEOUT) $$(PLACE_ROUTE) flow/release_timing.tcl > $(COMPARE13_DIR)/$(1)/$$*.log 2>&1 \
	  || { echo "release compare: the $(1) $$* session failed, log in $(COMPARE13_DIR)/$(1)/$$*.log"; exit 1; }
endef

$(eval $(call compare13_side,before,$(COMPARE13_BEFORE_FLOW),$(COMPARE13_BEFORE_CHECKS)))
$(eval $(call compare13_side,after,$(COMPARE13_AFTER_FLOW),$(COMPARE13_AFTER_CHECKS)))

$(COMPARE13_BEFORE_POWER): $(COMPARE13_BEFORE_FLOW)/final/$(TOP).def
	signoff run $(ECO2_CONFIG) --only power -j $(COMPARE13_JOBS) --out $(dir $@)

$(COMPARE13_DIR)/before_figures.json: $(COMPARE13_BEFORE_RECORD) $(COMPARE13_BEFORE_POWER)
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; record = json.load(open(sys.argv[1])); figures = record["figures"]; \
	  power = json.load(open(sys.argv[2]))["checks"]["power"]["figures"]; \
	  missing = sorted(set(power) - set(figures)); \
	  sys.exit(f"release compare: the record lacks {missing}") if missing else None; \
	  figures.update({key: item["value"] for key, item in power.items()}); \
	  json.dump(record, open(sys.argv[3], "w"), indent=1, sort_keys=True); \
	  print(f"release compare: {len(power)} power figures of 1.2 measured with the current bench")' \
	  $(COMPARE13_BEFORE_RECORD) $(COMPARE13_BEFORE_POWER) $@

.PHONY: release-compare-1.3 release-compare-1.3-tables

release-compare-1.3-tables: $(COMPARE13_TABLES)

release-compare-1.3:
	$(call require_layout,$(COMPARE13_BEFORE_FLOW)/final/$(TOP).def,release-compare-1.3)
	$(call require_layout,$(COMPARE13_AFTER_FLOW)/final/$(TOP).def,release-compare-1.3)
	@mkdir -p $(COMPARE13_DIR)
	@python3 scripts/def_compare.py $(COMPARE13_BEFORE_FLOW)/final/$(TOP).def $(COMPARE13_AFTER_FLOW)/final/$(TOP).def \
	  --metal-only --net-classes $(COMPARE13_NET_CLASSES) > $(COMPARE13_DIR)/def_compare.rpt 2>&1; \
	tail -1 $(COMPARE13_DIR)/def_compare.rpt
	@$(MAKE) --no-print-directory -j $(COMPARE13_JOBS) release-compare-1.3-tables
	@$(MAKE) --no-print-directory $(COMPARE13_BEFORE_SIGNOFF)
	@python3 scripts/release_compare_metal.py \
	  --before-signoff $(COMPARE13_BEFORE_SIGNOFF) --after-signoff $(COMPARE13_AFTER_SIGNOFF) \
	  --before-checks $(COMPARE13_BEFORE_CHECKS) --after-checks $(COMPARE13_AFTER_CHECKS) \
	  --before-reports $(COMPARE13_BEFORE_REPORTS) --after-reports $(COMPARE13_AFTER_REPORTS) \
	  --before-layout $(COMPARE13_BEFORE_FLOW)/final/$(TOP).def --after-layout $(COMPARE13_AFTER_FLOW)/final/$(TOP).def \
	  --before-timing $(COMPARE13_DIR)/before --after-timing $(COMPARE13_DIR)/after \
	  --before-parasitics $(COMPARE13_DIR)/before/$(TOP)_%.spef --after-parasitics $(COMPARE13_DIR)/after/$(TOP)_%.spef \
	  --def-compare $(COMPARE13_DIR)/def_compare.rpt --liberty $(COMPARE_POWER_LIB) --liberty $(COMPARE13_SRAM_LIB) \
	  > $(COMPARE13_DIR)/release_compare.rpt 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|MISS)|^release compare' $(COMPARE13_DIR)/release_compare.rpt || tail -20 $(COMPARE13_DIR)/release_compare.rpt; \
	echo "rules and every figure in $(COMPARE13_DIR)/release_compare.rpt"; \
	exit $$status
