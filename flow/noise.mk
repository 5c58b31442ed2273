# Noise bound on the final layout in FLOW_DIR, included by the Makefile after flow/crosstalk.mk

NOISE_DIR ?= $(FLOW_DIR)/noise
NOISE_MODES = func shift capture
NOISE_CORNERS = slow typ fast
NOISE_REPORT = $(NOISE_DIR)/noise_bound.rpt
NOISE_JOBS = 4
NOISE_SIMULATED = 2

# The parasitics are extracted from FLOW_DIR's DEF as for the hand-off. NOISE_SPEF may name other
# files instead, one a corner, with {corner} standing for the corner's name.
NOISE_SPEF ?=
noise_spef = $(if $(NOISE_SPEF),$(NOISE_SPEF),$(NOISE_DIR)/spef/$(TOP)_{corner}.spef)
NOISE_LIBERTY = $(foreach corner,$(NOISE_CORNERS),$(corner)=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call noise_corner_name,$(corner)).lib \
  $(corner)=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(call noise_sram_corner_name,$(corner)).lib)
noise_corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m40C,typ_1p20V_25C))
noise_sram_corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m55C,typ_1p20V_25C))

.PHONY: noise

# One session a mode and corner, one after another on one thread, then the bound itself, whose
# transfer sweeps take up to NOISE_JOBS threads. The NOISE_SIMULATED nets of each class nearest
# their thresholds are also simulated from their parasitics, and must stay below their bound.
noise: PLACE_THREADS = 1
noise: $(FINAL_DEF)
	@mkdir -p $(NOISE_DIR)/logs
	@rm -rf $(NOISE_DIR)/sessions $(NOISE_DIR)/thresholds $(NOISE_DIR)/glitches $(NOISE_REPORT)
	@if [ -z "$(NOISE_SPEF)" ]; then \
	  mkdir -p $(NOISE_DIR)/spef; \
	  HANDOFF_DIR=$(NOISE_DIR)/spef HANDOFF_FROM=$(FLOW_DIR)/final $(EXTRACT) flow/handoff_parasitics.tcl \
	    > $(NOISE_DIR)/logs/parasitics.log 2>&1 || { tail -20 $(NOISE_DIR)/logs/parasitics.log; exit 1; }; \
	fi
	@status=0; spef='$(noise_spef)'; \
	for mode in $(NOISE_MODES); do for corner in $(NOISE_CORNERS); do \
	  MODE=$$mode CORNER=$$corner NOISE_DIR=$(NOISE_DIR) NOISE_SPEF=$${spef//\{corner\}/$$corner} \
	    $(PLACE_ROUTE) flow/noise.tcl > $(NOISE_DIR)/logs/noise_$${mode}_$$corner.log 2>&1 || \
	    { echo "noise: session $$mode $$corner failed, log in $(NOISE_DIR)/logs"; status=1; }; \
	done; done; \
	python3 scripts/noise_bound.py $(NOISE_DIR) --modes $(NOISE_MODES) --corners $(NOISE_CORNERS) \
	  --spef '$(noise_spef)' --liberty $(NOISE_LIBERTY) --deck flow/noise/transfer.sp --jobs $(NOISE_JOBS) \
	  --glitch-deck flow/noise/glitch.sp --verify $(NOISE_SIMULATED) \
	  > $(NOISE_REPORT) || status=1; \
	grep -E '^(COUNT|SIMULATED|SUMMARY|FAIL|noise bound)' $(NOISE_REPORT); \
	exit $$status
