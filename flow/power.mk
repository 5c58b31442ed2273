# Power breakdown of a finished layout from the sign-off's per-instance power

POWER_TABLE ?= $(dir $(SIGNOFF_REPORT))power/instances.tsv
POWER_NETLIST ?= $(FLOW_DIR)/final/$(TOP).v
POWER_REPORT ?= $(SIGNOFF_REPORT)
POWER_DIR ?= $(REPORTS)/power_breakdown
# the sign-off's power check runs at the typical corner
POWER_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --table $(POWER_TABLE) --netlist $(POWER_NETLIST) \
	  $(addprefix --liberty ,$(POWER_LIBERTY)) $(if $(POWER_REPORT),--signoff-report $(POWER_REPORT)) \
	  --out $(POWER_DIR)
