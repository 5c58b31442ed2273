# Crosstalk bound on the final layout in FLOW_DIR, included by the Makefile after flow/eco1.mk

CROSSTALK_DIR ?= $(FLOW_DIR)/crosstalk
CROSSTALK_MODES = func shift capture
CROSSTALK_CORNERS = slow typ fast
CROSSTALK_SESSIONS = $(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),$(mode)_$(corner)))
CROSSTALK_SUMMARY = $(CROSSTALK_DIR)/crosstalk_summary.rpt
CROSSTALK_ANALYSIS = $(CROSSTALK_DIR)/crosstalk_analysis.rpt

# The bound is a measurement, so a miss under it is counted and listed but fails the target only
# with CROSSTALK_STRICT=1. A session that fails or leaves a report that does not parse always fails.
CROSSTALK_STRICT ?= 0

.PHONY: crosstalk crosstalk-analysis crosstalk-eco1

# All nine sessions run side by side, two threads each.
crosstalk: PLACE_THREADS = 2
crosstalk: $(FINAL_DEF)
	@mkdir -p $(CROSSTALK_DIR)/logs $(CROSSTALK_DIR)/reports
	@rm -f $(CROSSTALK_DIR)/reports/crosstalk_* $(CROSSTALK_SUMMARY)
	@for session in $(CROSSTALK_SESSIONS); do \
	  MODE=$${session%_*} CORNER=$${session#*_} CROSSTALK_DIR=$(CROSSTALK_DIR) \
	    $(PLACE_ROUTE) flow/crosstalk.tcl > $(CROSSTALK_DIR)/logs/crosstalk_$$session.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	python3 scripts/crosstalk_summary.py $(CROSSTALK_DIR)/reports --sessions $(CROSSTALK_SESSIONS) \
	  $(if $(filter 1,$(CROSSTALK_STRICT)),--strict) > $(CROSSTALK_SUMMARY) || status=1; \
	cat $(CROSSTALK_SUMMARY); \
	[ $$status -eq 0 ] || echo "crosstalk: a session failed or its report is incomplete, logs in $(CROSSTALK_DIR)/logs"; \
	exit $$status

# Aggressors of every path that misses under the bound, from the sessions' reports and parasitics
crosstalk-analysis:
	python3 scripts/crosstalk_analysis.py $(CROSSTALK_DIR) --sessions $(CROSSTALK_SESSIONS) > $(CROSSTALK_ANALYSIS) \
	  || { tail -5 $(CROSSTALK_ANALYSIS); exit 1; }
	grep -E '^(FIGURE|REPAIR|KEEP|EXCLUDED|crosstalk analysis)' $(CROSSTALK_ANALYSIS)

crosstalk-eco1: eco1
	$(MAKE) crosstalk $(ECO1_CONTEXT)
	$(MAKE) crosstalk-analysis $(ECO1_CONTEXT)
