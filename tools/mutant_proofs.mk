# Proofs that surviving mutants of the mutant draw change nothing, included by tools/tools.mk
# make mutant-proofs runs every proof, make mutant-equivalence-NAME one mutant at the chip's ports.
# Numbers are those of the delivered eight-stream configuration's draw, and every proof reads its
# design description, whatever VARIANT is.
MUTANT_DESIGN = design_s8.json
MUTANT_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(MUTANT_DESIGN)'))['files']))")

# The equivalence checker refuses paths through a link, and build is one.
MUTANT_DIR = $(shell realpath -m $(BUILD)/mutant_proofs)
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 600

.PHONY: mutant-proofs

mutant-proofs: mutant-equivalence-24 mutant-unit-15 mutant-unit-99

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
	python3 scripts/write_mutant.py $* $(MUTANT_PATH)/rtl $(MUTANT_DESIGN)
	TOP=$(TOP) SYNTH_DIR=$(MUTANT_PATH)/synth SYNTH_THREADS=$(MUTANT_THREADS) RTL_DIR=$(RTL_DIR) \
	  RTL_FILES="$$(cat $(MUTANT_PATH)/rtl/files.txt)" SDC_FILE=$(FUNC_SDC) \
	  $(SYNTHESIZE) > $(MUTANT_PATH)/synth.log 2>&1 || { tail -20 $(MUTANT_PATH)/synth.log; exit 1; }
	for side in frozen mutated; do \
	  mkdir -p $(MUTANT_PATH)/$$side/in; \
	  cp $(MUTANT_PATH)/synth/$(TOP).v $(MUTANT_PATH)/$$side/in/net.v; \
	  cp -r $(MUTANT_PATH)/synth/stages $(MUTANT_PATH)/$$side/in/stages; \
	done
	gatesyn ref --top $(TOP) --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) \
	  -o $(MUTANT_PATH)/frozen/in/frozen.v $(MUTANT_RTL_FILES) > $(MUTANT_PATH)/frozen/reference.log 2>&1
	gatesyn ref --top $(TOP) --lib $(SLOW_CELL_LIB) --lib $(SLOW_SRAM_LIB) \
	  -o $(MUTANT_PATH)/mutated/in/mutated.v $$(cat $(MUTANT_PATH)/rtl/files.txt) > $(MUTANT_PATH)/mutated/reference.log 2>&1
	$(call mutant_job,frozen,$(MUTANT_PATH)/frozen)
	$(call mutant_job,mutated,$(MUTANT_PATH)/mutated)
	echo "mutant $* at the chip's ports" > $(MUTANT_PATH)/result.txt
	$(call mutant_prove,netlist against the mutated RTL,$(MUTANT_PATH)/mutated,$(MUTANT_PATH)/result.txt)
	$(call mutant_prove,netlist against the frozen RTL,$(MUTANT_PATH)/frozen,$(MUTANT_PATH)/result.txt)

# A unit proof runs in SymbiYosys for a mutant that the equivalence checker left undecided at the
# chip's ports (exit 2). Each unit also has a task that must fail: test_mode left free for 15, and
# a worse change to the same flops (99-bad) for 99.
MUTANT_UNIT_15 = tests/formal/message_crossing_mutant.sby
MUTANT_TASKS_15 = proof bypass
MUTANT_UNIT_99 = tests/formal/ingress_context_mutant.sby
MUTANT_TASKS_99 = proof bad
MUTANT_BAD_99 = 99-bad

mutant-unit-%: MUTANT_PATH = $(MUTANT_DIR)/$*
mutant-unit-%:
	$(if $(MUTANT_UNIT_$*),,$(error no unit proof for mutant $*))
	mkdir -p "$(MUTANT_DIR)"
	rm -rf $(MUTANT_PATH)/rtl $(MUTANT_PATH)/bad $(MUTANT_PATH)/unit
	python3 scripts/write_mutant.py $* $(MUTANT_PATH)/rtl $(MUTANT_DESIGN)
	$(if $(MUTANT_BAD_$*),python3 scripts/write_mutant.py $(MUTANT_BAD_$*) $(MUTANT_PATH)/bad $(MUTANT_DESIGN))
	mkdir -p $(MUTANT_PATH)/unit
	echo "mutant $* in its unit, $(MUTANT_UNIT_$*)" > $(MUTANT_PATH)/unit/result.txt
	for task in $(MUTANT_TASKS_$*); do \
	  start=$$(date +%s); \
	  sby -f -d $(MUTANT_PATH)/unit/$$task $(MUTANT_UNIT_$*) $$task > $(MUTANT_PATH)/unit/$$task.log 2>&1; \
	  status=$$?; \
	  echo "$$task: exit $$status, $$(( $$(date +%s) - start )) s, $$(grep -o 'DONE .*' $(MUTANT_PATH)/unit/$$task.log)" >> $(MUTANT_PATH)/unit/result.txt; \
	  tail -1 $(MUTANT_PATH)/unit/result.txt; \
	  [ $$status -eq 0 ] || exit $$status; \
	done
