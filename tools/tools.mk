# Tool commands and options, included by the Makefile ahead of flow/flow.mk

SYNTH_THREADS ?= 8
PLACE_THREADS ?= 8
EQUIVALENCE_BUDGET_S ?= 1800

# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# place and route
PLACE_ROUTE = laypnr -exit -no_splash -no_init -threads $(PLACE_THREADS)

# the route stage's hook: the router's own repair on extracted wires
ROUTED_REPAIR = tools/routed_repair.tcl
export ROUTED_REPAIR

# the congestion map's hook: the router's own routability verdict on the placement
ROUTABILITY_CHECK = tools/routability.tcl
export ROUTABILITY_CHECK

# simulation, on at most SIMULATE_THREADS threads where it is given
SIMULATE_THREADS ?=
SIMULATE = poppy sim $(if $(SIMULATE_THREADS),--threads $(SIMULATE_THREADS) --build-threads $(SIMULATE_THREADS))

# bench runs outside the sign-off's list: one thread, registers from zero as in the sign-off's
# bench, and the SRAM model's timing checks off
BENCH_SIMULATE = poppy sim --threads 1 --seed 1 --x-initial 0 -nospecify

# job file of the equivalence checker in folder $(2): the netlist in/net.v against the golden
# in/$(1).v, on $(3) threads within $(4) s, with the further lines $(5)
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(1).v', 'in/$(1).v.boxes']" \
	  "  - ['in/net.v', 'in/$(1).v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: ['$(SLOW_CELL_LIB)', '$(SLOW_SRAM_LIB)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_pkt, clk_ref, clk_ring, scan_clk]" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(3)" \
	  "budget_wall_s: $(4)" \
	  "report_json: report.json" \
	  $(5) \
	  > $(2)/job.yaml
endef

# equivalence of netlist $(1) with the RTL, in folder $(2)
# The checker refuses links and inputs in its working folder, so $(2) is a real path and the
# inputs lie one folder below it. Scan outputs are taken off both sides and scan_en is held at 0,
# so the scan muxes drop out. With several clocks the control rule is off, which leaves glitches
# and crossings to the sign-off's own checks. A build with inferred clock gates guides the checker
# by its hints, in which a gate stands for the enable of its registers.
define prove_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top $(TOP) --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) --remove-port scan_out \
	  -o $(2)/in/ref.v $(RTL_FILES) > $(2)/reference.log 2>&1
	cp $(1) $(2)/in/net.v
	cp -r $(SYNTH_DIR)/$(if $(filter 1,$(SYNTH_CLOCK_GATING)),hints,stages) $(2)/in/stages
	$(call equivalence_job,ref,$(2),$(PLACE_THREADS),$(EQUIVALENCE_BUDGET_S),"constants: {scan_en: 0}" \
	  $(if $(filter 1,$(SYNTH_CLOCK_GATING)),"clock_gates: as_enables"))
	cd $(2) && eqcheck --config job.yaml > equivalence.log 2>&1 || (tail -30 equivalence.log; exit 1)
	tail -5 $(2)/equivalence.log
endef

include tools/mutant_proofs.mk
