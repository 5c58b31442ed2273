# Spare cells: the mix against the netlist, their coverage and the spare list, on the layout in FLOW_DIR

HANDOFF_DIR ?= build/handoff
SPARE_DEF = $(FLOW_DIR)/final/$(TOP).def
SPARE_NETLIST = $(FLOW_DIR)/final/$(TOP).v
SPARE_CSV = $(HANDOFF_DIR)/$(TOP).spares.csv
# 1 where every cluster holds a spare clock gate (a build with spare_clock_gates in its settings)
SPARE_GATES ?=
SPARE_OPTIONS = $(if $(filter 1,$(SPARE_GATES)),--gates)

.PHONY: spare-mix spare-coverage spare-list

# The targets read a finished layout and never start the flow that makes it.
spare-mix:
	@test -f $(SPARE_NETLIST) || { echo "spare-mix: no netlist $(SPARE_NETLIST)"; exit 1; }
	@python3 scripts/spare_mix.py $(SPARE_NETLIST)

spare-coverage:
	@test -f $(SPARE_DEF) || { echo "spare-coverage: no layout $(SPARE_DEF)"; exit 1; }
	@python3 scripts/spare_coverage.py $(SPARE_DEF) $(SPARE_OPTIONS)

spare-list:
	@test -f $(SPARE_DEF) || { echo "spare-list: no layout $(SPARE_DEF)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	@python3 scripts/spare_list.py $(SPARE_DEF) $(SPARE_CSV) $(SPARE_OPTIONS)

# a map of the outline, the SRAMs and the clusters with their 100 um reach
SPARE_MAP ?= $(HANDOFF_DIR)/$(TOP).spares.svg

.PHONY: spare-map

spare-map:
	@python3 scripts/spare_map.py $(SPARE_DEF) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  $(SPARE_CSV) $(SPARE_MAP)
