# Own checks of the eight-stream derivative on its finished layout in build/s8

# The checks only read the layout. Their views go to the derivative's hand-off folder and their
# reports, logs and parasitics to its checks folder (flow/variant_s8.mk names both).
S8_THREADS ?= 4

.PHONY: s8-checks s8-parasitics

# The clock-gated build (VARIANT=s8_gated) runs the same checks on its own folders.
ifeq ($(filter $(VARIANT),s8 s8_gated),)
s8-checks s8-parasitics:
	$(MAKE) $@ VARIANT=s8
else

# The clock tree check and both bounds read the hand-off extraction, whose factor-1 timing the
# hand-off timing check holds to the sign-off's. The derivative's crosstalk bound allows no
# exception, so its check reads an empty list.
S8_SPEF = $(HANDOFF_DIR)/$(TOP)_{corner}.spef
S8_CONTEXT = VARIANT=$(VARIANT) FLOW_STAGES=none WORK_DIR=$(CHECKS_DIR)/work SPARE_LIST=$(HANDOFF_DIR)/$(TOP).spares.csv \
  CHECK_SPEF='$(S8_SPEF)' CROSSTALK_DIR=$(CHECKS_DIR)/crosstalk CROSSTALK_SPEF_DIR=$(HANDOFF_DIR) \
  CROSSTALK_EXCEPTIONS=/dev/null NOISE_DIR=$(CHECKS_DIR)/noise NOISE_SPEF='$(S8_SPEF)'

# Every check runs past a failed one, and the last line names those that failed. The thread
# counts keep the whole target within S8_THREADS.
s8-checks:
	@test -f $(FINAL_DEF) || { echo "s8-checks: no layout $(FINAL_DEF)"; exit 1; }
	@failed=""; \
	run() { name=$$1; shift; echo "== $$name"; $(MAKE) --no-print-directory "$$@" $(S8_CONTEXT) || failed="$$failed $$name"; }; \
	run views -k views PLACE_THREADS=$(S8_THREADS); \
	run utilization check-utilization; \
	run clock-tree check-clock-tree PLACE_THREADS=$(S8_THREADS); \
	run hold-repair check-hold-repair; \
	run reset-x check-reset-x SIMULATE_THREADS=$(S8_THREADS); \
	run spare-list spare-list; \
	run spare-coverage spare-coverage; \
	run scan-flush check-scan-flush SIMULATE_THREADS=$(S8_THREADS); \
	run layers check-layers; \
	echo "== floorplan"; \
	python3 scripts/check_floorplan.py $(FLOW_DIR) --layout $(FINAL_DEF) --spare-list $(HANDOFF_DIR)/$(TOP).spares.csv \
	  || failed="$$failed floorplan"; \
	run handoff-timing handoff-timing PLACE_THREADS=$(S8_THREADS); \
	run handoff-scenario-timing handoff-scenario-timing -j $(S8_THREADS); \
	run functional-margin functional-margin PLACE_THREADS=$(S8_THREADS); \
	run correlation correlation PLACE_THREADS=1 CORNER_TIMING_JOBS=$(S8_THREADS); \
	run clock-report clock-report PLACE_THREADS=$(S8_THREADS); \
	run crosstalk crosstalk CROSSTALK_JOBS=$(S8_THREADS); \
	run crosstalk-analysis crosstalk-analysis; \
	run crosstalk-check crosstalk-check; \
	run noise noise NOISE_JOBS=$(S8_THREADS); \
	$(MAKE) --no-print-directory s8-parasitics $(S8_CONTEXT); \
	if [ -n "$$failed" ]; then echo "s8 checks failed:$$failed"; exit 1; fi; \
	echo "s8 checks passed"

# the parasitics that each check's sessions read, from their own reports
s8-parasitics:
	@echo "parasitics read by the checks of $(FINAL_DEF)"
	@for report in $(CHECKS_DIR)/clock_tree_*.rpt; do \
	  echo "  clock-tree $$(basename $$report .rpt): $$(grep -h '^parasitics' $$report || echo 'no parasitics line')"; \
	done
	@for report in $(REPORTS)/handoff_timing_*_{slow,typ,fast}.rpt; do \
	  echo "  handoff-timing: $$(head -1 $$report), SPEF of the corner from those views"; \
	done
	@echo "  hold-repair: the worst hold slack of the hand-off timing sessions above"
	@echo "  correlation and clock-report: the router's extraction in $(WORK_DIR)/spef, as the flow reads it"
	@for report in $(CHECKS_DIR)/crosstalk/reports/crosstalk_*_{slow,typ,fast}.rpt; do \
	  echo "  crosstalk: $$(head -1 $$report)"; \
	done
	@for table in $(CHECKS_DIR)/noise/sessions/noise_*.tsv; do \
	  echo "  noise: $$(head -1 $$table | cut -c3-)"; \
	done

endif
