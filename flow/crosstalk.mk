# Crosstalk bound on the final layout in FLOW_DIR, included by the Makefile after flow/eco1.mk

CROSSTALK_DIR ?= $(FLOW_DIR)/crosstalk
CROSSTALK_MODES = func shift capture
CROSSTALK_CORNERS = slow typ fast
CROSSTALK_SESSIONS = $(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),$(mode)_$(corner)))
CROSSTALK_SUMMARY = $(CROSSTALK_DIR)/crosstalk_summary.rpt
CROSSTALK_ANALYSIS = $(CROSSTALK_DIR)/crosstalk_analysis.rpt
CROSSTALK_SLEWS = $(CROSSTALK_DIR)/crosstalk_slews.rpt
CROSSTALK_CHECK = $(CROSSTALK_DIR)/crosstalk_check.rpt
CROSSTALK_EXCEPTIONS ?= flow/crosstalk_exceptions.txt
# sessions side by side, one thread each
CROSSTALK_JOBS ?= 5

# The bound is judged on parasitics whose factor-1 timing is the sign-off's: the layout's DEF
# extracted with the kit's LEF exactly as for the hand-off. CROSSTALK_SPEF_DIR may name the
# hand-off folder instead, which holds the same files.
CROSSTALK_SPEF_DIR ?= $(CROSSTALK_DIR)/spef
CROSSTALK_SPEF = $(foreach corner,$(CROSSTALK_CORNERS),$(CROSSTALK_SPEF_DIR)/$(TOP)_$(corner).spef)

# The bound is a measurement, so a miss under it is counted and listed but fails the target only
# with CROSSTALK_STRICT=1. A session that fails, a report that does not parse and a factor-1
# figure more than 5 ps from the sign-off's always fail.
CROSSTALK_STRICT ?= 0

# CROSSTALK_TIMER=sta runs the sessions in OpenSTA on the final netlist and the hand-off's mode
# SDCs, with the late and early parasitics written as SPEF copies whose couplings are scaled by
# 2 and 0. The router's timer, the default, reads the layout's database and stays for the
# released checks.
CROSSTALK_TIMER ?= router
CROSSTALK_NETLIST ?= $(FLOW_DIR)/final/$(TOP).v
CROSSTALK_SDC_DIR ?= $(HANDOFF_DIR)
CROSSTALK_BOUND_DIR = $(CROSSTALK_DIR)/bound_spef
CROSSTALK_BOUND_SPEF = $(foreach corner,$(CROSSTALK_CORNERS),$(foreach side,late early,$(CROSSTALK_BOUND_DIR)/$(TOP)_$(corner)_$(side).spef))
ifeq ($(CROSSTALK_TIMER),sta)
CROSSTALK_INPUTS = $(CROSSTALK_NETLIST) $(CROSSTALK_SPEF) $(CROSSTALK_BOUND_SPEF) \
  $(foreach mode,$(CROSSTALK_MODES),$(CROSSTALK_SDC_DIR)/$(TOP)_$(mode).sdc)
CROSSTALK_SESSION = CROSSTALK_NETLIST=$(CROSSTALK_NETLIST) CROSSTALK_SDC_DIR=$(CROSSTALK_SDC_DIR) \
	    CROSSTALK_LATE_SPEF=$(CROSSTALK_BOUND_DIR)/$(TOP)_$${0\#*_}_late.spef \
	    CROSSTALK_EARLY_SPEF=$(CROSSTALK_BOUND_DIR)/$(TOP)_$${0\#*_}_early.spef $(TIMER) flow/crosstalk_sta.tcl
CROSSTALK_LAYOUT = --netlist $(CROSSTALK_NETLIST)
else ifeq ($(CROSSTALK_TIMER),router)
CROSSTALK_INPUTS = $(FINAL_DEF) $(CROSSTALK_SPEF)
CROSSTALK_SESSION = $(PLACE_ROUTE) flow/crosstalk.tcl
CROSSTALK_LAYOUT = --database $(FLOW_DIR)/final/$(TOP).odb
else
$(error CROSSTALK_TIMER is router or sta, not $(CROSSTALK_TIMER))
endif

.PHONY: crosstalk crosstalk-analysis crosstalk-check crosstalk-eco1

$(CROSSTALK_DIR)/spef/$(TOP)_%.spef: PLACE_THREADS = 1
$(foreach corner,$(CROSSTALK_CORNERS),$(CROSSTALK_DIR)/spef/$(TOP)_$(corner).spef) &: $(FINAL_DEF) flow/settings.tcl \
  flow/spef.tcl flow/handoff_parasitics.tcl
	@mkdir -p $(CROSSTALK_DIR)/spef $(CROSSTALK_DIR)/logs
	HANDOFF_DIR=$(CROSSTALK_DIR)/spef HANDOFF_FROM=$(FLOW_DIR)/final $(EXTRACT) flow/handoff_parasitics.tcl \
	  > $(CROSSTALK_DIR)/logs/parasitics.log 2>&1 || { tail -20 $(CROSSTALK_DIR)/logs/parasitics.log; exit 1; }

$(CROSSTALK_BOUND_DIR)/$(TOP)_%_late.spef: $(CROSSTALK_SPEF_DIR)/$(TOP)_%.spef scripts/crosstalk_spef.py
	@mkdir -p $(@D)
	python3 scripts/crosstalk_spef.py $< --factor 2 -o $@

$(CROSSTALK_BOUND_DIR)/$(TOP)_%_early.spef: $(CROSSTALK_SPEF_DIR)/$(TOP)_%.spef scripts/crosstalk_spef.py
	@mkdir -p $(@D)
	python3 scripts/crosstalk_spef.py $< --factor 0 -o $@

crosstalk: PLACE_THREADS = 1
crosstalk: $(CROSSTALK_INPUTS)
	@mkdir -p $(CROSSTALK_DIR)/logs $(CROSSTALK_DIR)/reports
	@rm -f $(CROSSTALK_DIR)/reports/crosstalk_* $(CROSSTALK_SUMMARY)
	@status=0; \
	printf '%s\n' $(CROSSTALK_SESSIONS) | xargs -P $(CROSSTALK_JOBS) -I SESSION bash -c \
	  'MODE=$${0%_*} CORNER=$${0#*_} CROSSTALK_DIR=$(CROSSTALK_DIR) CROSSTALK_SPEF=$(CROSSTALK_SPEF_DIR)/$(TOP)_$${0#*_}.spef \
	    $(CROSSTALK_SESSION) > $(CROSSTALK_DIR)/logs/crosstalk_$$0.log 2>&1 \
	    || { echo "crosstalk: session $$0 failed"; exit 1; }' SESSION || status=1; \
	python3 scripts/crosstalk_summary.py $(CROSSTALK_DIR)/reports --sessions $(CROSSTALK_SESSIONS) \
	  --signoff $(SIGNOFF_REPORT) $(if $(filter 1,$(CROSSTALK_STRICT)),--strict) > $(CROSSTALK_SUMMARY) || status=1; \
	cat $(CROSSTALK_SUMMARY); \
	[ $$status -eq 0 ] || echo "crosstalk: a session failed, its report is incomplete or its factor-1 timing is not the sign-off's, logs in $(CROSSTALK_DIR)/logs"; \
	exit $$status

# Aggressors of every path that misses under the corrected bound, and the slews of every path
# within the margin of a miss, from the sessions' reports and parasitics
crosstalk-analysis:
	python3 scripts/crosstalk_analysis.py $(CROSSTALK_DIR) --spef-dir $(CROSSTALK_SPEF_DIR) --sessions $(CROSSTALK_SESSIONS) \
	  > $(CROSSTALK_ANALYSIS) || { tail -5 $(CROSSTALK_ANALYSIS); exit 1; }
	grep -E '^(FIGURE|REPAIR|KEEP|EXCLUDED|CAUSE|crosstalk analysis)' $(CROSSTALK_ANALYSIS)
	python3 scripts/crosstalk_slews.py $(CROSSTALK_DIR) --spef-dir $(CROSSTALK_SPEF_DIR) --sessions $(CROSSTALK_SESSIONS) \
	  > $(CROSSTALK_SLEWS) || { tail -5 $(CROSSTALK_SLEWS); exit 1; }
	grep -E '^(FIGURE|SLOW|crosstalk slews)' $(CROSSTALK_SLEWS)

# Every miss under the corrected bound, setup or hold, must be a named exception.
crosstalk-check:
	@python3 scripts/crosstalk_check.py $(CROSSTALK_DIR)/reports $(CROSSTALK_EXCEPTIONS) --sessions $(CROSSTALK_SESSIONS) \
	  --signoff $(SIGNOFF_REPORT) $(CROSSTALK_LAYOUT) > $(CROSSTALK_CHECK); \
	status=$$?; cat $(CROSSTALK_CHECK); exit $$status

crosstalk-eco1: eco1
	$(MAKE) crosstalk $(ECO1_CONTEXT)
	$(MAKE) crosstalk-analysis $(ECO1_CONTEXT)
