# Own checks of the layout, for what the sign-off command does not measure
# CHECK_STAGE picks the database: final by default, or placed or cts while the flow is under way.

CHECK_STAGE ?= final
CHECKS_DIR ?= build/checks
HANDOFF_DIR ?= build/handoff

ifeq ($(CHECK_STAGE),final)
CHECK_DEF ?= $(FLOW_DIR)/final/$(TOP).def
CHECK_NETLIST ?= $(FLOW_DIR)/final/$(TOP).v
CHECK_GDS ?= $(FLOW_DIR)/final/$(TOP).gds
else
CHECK_DEF ?= $(FLOW_DIR)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(FLOW_DIR)/$(CHECK_STAGE).v
CHECK_GDS ?=
endif

# the repair stages' own lists of the cells they added, each with the passes that it holds
# An ECO stage adds its list as ECO_CELLS = eco_hold,eco_fix,eco_xtalk=FILE.
HOLD_CELLS ?= hold_sram,hold_slow,hold_fast=$(FLOW_DIR)/reports/hold_cells.rpt \
  hold_groute=$(FLOW_DIR)/reports/hold_cells_groute.rpt hold_routed=$(FLOW_DIR)/reports/hold_cells_routed.rpt \
  $(ECO_CELLS)

# Worst hold slack after repair in every mode, from the sessions on the hand-off views
# of the final layout, one for each mode and corner. Other stages have none, and the check then
# fails.
ifeq ($(CHECK_STAGE),final)
HOLD_SLACK ?= $(HANDOFF_TIMING)
endif

# Extracted parasitics of a routed layout, such as sign-off's or the hand-off's, one file a corner,
# with % for the kit's corner name (slow_1p08V_125C) or {corner} for the hand-off's (slow). Without
# them the layout is extracted once, at nominal RC.
CHECK_SPEF ?=

KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The layout's spare list (CSV), whose scan flops the scan checks exempt. Releases 1.0 and 1.1
# have no spares and leave it empty.
SPARE_LIST ?=

# seconds that one tool run may take before its check fails
CHECK_TIMEOUT ?= 1800

OWN_CHECKS = utilization clock-tree hold-repair reset-x scan-flush layers

.PHONY: own-checks $(addprefix check-,$(OWN_CHECKS))

# Every check runs, and the target fails if any of them failed or could not run. Other
# makefiles may add their own own-checks:: rules.
own-checks::
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed on $(CHECK_STAGE)"

# a check's output: figures and verdict on the terminal, the rest in its report
define show
	grep -E '^(FIGURE|MISS)|: (PASS|FAIL)' $(1) || tail -20 $(1)
endef

check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/utilization.py $(CHECK_DEF) > $(CHECKS_DIR)/utilization.rpt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/utilization.rpt; exit $$status

# one session for each mode and corner
check-clock-tree: PLACE_THREADS = 4
check-clock-tree:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    report=$(CHECKS_DIR)/clock_tree_$${mode}_$$corner.rpt; \
	    rm -f $$report; \
	    CHECK_DEF=$(CHECK_DEF) MODE=$$mode CORNER=$$corner REPORT=$$report SPEF='$(CHECK_SPEF)' \
	      timeout $(CHECK_TIMEOUT) $(PLACE_ROUTE) scripts/clock_tree.tcl > $(CHECKS_DIR)/clock_tree_$${mode}_$$corner.log 2>&1; \
	    status=$$?; \
	    if [ -f $$report ]; then $(call show,$$report); else tail -5 $(CHECKS_DIR)/clock_tree_$${mode}_$$corner.log; fi; \
	    if [ $$status -ne 0 ] || ! tail -1 $$report 2>/dev/null | grep -q ': PASS$$'; then failed=1; fi; \
	  done; \
	done; \
	exit $$failed

check-hold-repair: $(HOLD_SLACK)
	@mkdir -p $(CHECKS_DIR) $(HANDOFF_DIR)
	@python3 scripts/hold_repair.py --layout $(CHECK_DEF) --report $(HANDOFF_DIR)/hold_repair.rpt \
	  $(addprefix --cells ,$(HOLD_CELLS)) $(addprefix --slack ,$(HOLD_SLACK)) \
	  > $(CHECKS_DIR)/hold_repair.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/hold_repair.log; exit $$status

# four-state simulation from X, with the kit's cell models
check-reset-x:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_NETLIST) || { echo "reset-x: no netlist $(CHECK_NETLIST)"; exit 1; }
	@timeout $(CHECK_TIMEOUT) $(SIMULATE) tests/reset_x_tb.sv $(CHECK_NETLIST) $(KIT_MODELS)/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_udp.v \
	  $(SRAM_MODELS) > $(CHECKS_DIR)/reset_x.log 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|unknown)|RESET_X' $(CHECKS_DIR)/reset_x.log || tail -20 $(CHECKS_DIR)/reset_x.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET_X PASS' $(CHECKS_DIR)/reset_x.log; then echo "reset-x: FAIL"; exit 1; fi; \
	echo "reset-x: PASS"

# Cells come from the Liberty functions, whose flops use nonblocking assignments. With the kit's
# models a bit passes two flops on one edge behind the zero-delay tree, and chains read one short.
$(CHECKS_DIR)/liberty_cells.v: $(SLOW_CELL_LIB)
	@mkdir -p $(CHECKS_DIR)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

check-scan-flush: $(CHECKS_DIR)/liberty_cells.v
	@test -f $(CHECK_NETLIST) || { echo "scan-flush: no netlist $(CHECK_NETLIST)"; exit 1; }
	@timeout $(CHECK_TIMEOUT) $(SIMULATE) tests/scan_flush_tb.sv tests/models/sg13g2_slgcp_1.v $(CHECKS_DIR)/liberty_cells.v \
	  $(CHECK_NETLIST) $(SRAM_MODELS) > $(CHECKS_DIR)/scan_flush.log 2>&1; \
	simulation=$$?; \
	python3 scripts/scan_flush.py $(CHECKS_DIR)/scan_flush.log $(CHECK_NETLIST) $(if $(SPARE_LIST),--spare-list $(SPARE_LIST)); \
	judged=$$?; \
	if [ $$simulation -ne 0 ]; then echo "scan-flush: the simulation failed"; tail -5 $(CHECKS_DIR)/scan_flush.log; fi; \
	exit $$(( simulation || judged ))

# The GDS holds the macros' and the fill's shapes too; before it exists, the DEF is read.
check-layers:
	@$(PYTHON_EXE) scripts/layers.py $(or $(CHECK_GDS),$(CHECK_DEF))
