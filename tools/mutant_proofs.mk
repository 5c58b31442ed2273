# Proofs that surviving mutants of the mutant draw change nothing, included by tools/tools.mk
# make mutant-proofs runs every proof, make mutant-equivalence-NAME one mutant at the chip's ports.

# The equivalence checker refuses paths through a link, and build is one.
MUTANT_DIR = $(shell realpath -m $(BUILD)/mutant_proofs)
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 600

.PHONY: mutant-proofs mutant-unit-17

mutant-proofs: mutant-equivalence-23 mutant-unit-17

# job file for golden $(1), in folder $(2), against the mutant's netlist
mutant_job = $(call equivalence_job,$(1),$(2),$(MUTANT_THREADS),$(MUTANT_BUDGET_S),"trace_vcd: difference.vcd")

# one proof in folder $(2), named $(1) in the result file $(3)
define mutant_prove
	cd $(2) && start=$$(date +%s); \
	eqcheck --config job.yaml > equivalence.log 2>&1; status=$$?; \
	echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s, $$(grep -o 'Verdict: .*' equivalence.log | cut -c1-300)" >> $(3); \
	tail -1 $(3); exit $$status
endef

# The mutant's netlist is proved twice: against the mutated RTL, which shows that synthesis kept
# the change, and against the frozen RTL, which is the claim. Both must end in exit 0.
mutant-equivalence-%: MUTANT_PATH = $(MUTANT_DIR)/$*
mutant-equivalence-%:
	mkdir -p "$(MUTANT_DIR)"
	rm -rf $(MUTANT_PATH)/rtl $(MUTANT_PATH)/synth $(MUTANT_PATH)/frozen $(MUTANT_PATH)/mutated
	python3 scripts/write_mutant.py $* $(MUTANT_PATH)/rtl
	TOP=$(TOP) SYNTH_DIR=$(MUTANT_PATH)/synth SYNTH_THREADS=$(MUTANT_THREADS) RTL_DIR=$(RTL_DIR) \
	  RTL_FILES="$$(cat $(MUTANT_PATH)/rtl/files.txt)" SDC_FILE=$(FUNC_SDC) \
	  $(SYNTHESIZE) > $(MUTANT_PATH)/synth.log 2>&1 || { tail -20 $(MUTANT_PATH)/synth.log; exit 1; }
	for side in frozen mutated; do \
	  mkdir -p $(MUTANT_PATH)/$$side/in; \
	  cp $(MUTANT_PATH)/synth/$(TOP).v $(MUTANT_PATH)/$$side/in/net.v; \
	  cp -r $(MUTANT_PATH)/synth/stages $(MUTANT_PATH)/$$side/in/stages; \
	done
	gatesyn ref --top $(TOP) --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) \
	  -o $(MUTANT_PATH)/frozen/in/frozen.v $(RTL_FILES) > $(MUTANT_PATH)/frozen/reference.log 2>&1
	gatesyn ref --top $(TOP) --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) \
	  -o $(MUTANT_PATH)/mutated/in/mutated.v $$(cat $(MUTANT_PATH)/rtl/files.txt) > $(MUTANT_PATH)/mutated/reference.log 2>&1
	$(call mutant_job,frozen,$(MUTANT_PATH)/frozen)
	$(call mutant_job,mutated,$(MUTANT_PATH)/mutated)
	echo "mutant $* at the chip's ports" > $(MUTANT_PATH)/result.txt
	$(call mutant_prove,netlist against the mutated RTL,$(MUTANT_PATH)/mutated,$(MUTANT_PATH)/result.txt)
	$(call mutant_prove,netlist against the frozen RTL,$(MUTANT_PATH)/frozen,$(MUTANT_PATH)/result.txt)

# The unit proof needs the reset protocol, which the equivalence checker's job cannot state for a
# reset that comes again after the start, so it runs in SymbiYosys. The bypass task must find
# the known difference through test_mode.
mutant-unit-17:
	mkdir -p "$(MUTANT_DIR)"
	python3 scripts/write_mutant.py 17 $(MUTANT_DIR)/17/rtl
	echo "mutant 17 in the message crossing with its reset synchronizer" > $(MUTANT_DIR)/17/result.txt
	for task in proof bypass; do \
	  start=$$(date +%s); \
	  sby -f -d $(MUTANT_DIR)/17/sby_$$task tests/formal/message_crossing_mutant.sby $$task > $(MUTANT_DIR)/17/sby_$$task.log 2>&1; \
	  status=$$?; \
	  echo "$$task: exit $$status, $$(( $$(date +%s) - start )) s, $$(grep -o 'DONE .*' $(MUTANT_DIR)/17/sby_$$task.log)" >> $(MUTANT_DIR)/17/result.txt; \
	  tail -1 $(MUTANT_DIR)/17/result.txt; \
	  [ $$status -eq 0 ] || exit $$status; \
	done
