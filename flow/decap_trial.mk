# Decap trial on the final layout, included by the Makefile after flow/flow.mk

DECAP_DIR = $(FLOW_DIR)/decap_trial
DECAP_FROM = $(FLOW_DIR)/final/$(TOP).odb
DECAP_VARIANTS = placed rerouted
DECAP_INPUTS = $(DECAP_FROM) flow/settings.tcl flow/decap_trial.tcl
DECAP_THREADS = 4

# The kit's deck runs on its Metal1, Activ, GatPoly and Cont tables alone, where the decap cells'
# shapes differ from plain fill, in about 11 minutes instead of the whole deck's 34.
DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
DRC_TABLES = metal1 activ gatpoly cont
DRC_SWITCHES = -rd run_mode=deep -rd threads=$(DECAP_THREADS) -rd no_feol=true -rd no_beol=true \
  -rd no_offgrid=true -rd no_angle=true -rd no_pin=true -rd no_forbidden=true

.PHONY: decap-trial decap-drc decap-blind

decap-trial: $(foreach variant,$(DECAP_VARIANTS),$(DECAP_DIR)/$(variant)/final/$(TOP).gds)

$(foreach variant,$(DECAP_VARIANTS),$(eval $(FLOW_DIR)/decap_$(variant).inputs: $(DECAP_INPUTS)))

$(DECAP_DIR)/%/final/$(TOP).def: PLACE_THREADS = $(DECAP_THREADS)
$(DECAP_DIR)/%/final/$(TOP).def: $(FLOW_DIR)/decap_%.inputs
	@mkdir -p $(DECAP_DIR)/$*
	$(call timed,decap_$*,FLOW_DIR=$(DECAP_DIR)/$* DECAP_FROM=$(DECAP_FROM) DECAP_VARIANT=$* \
	  $(PLACE_ROUTE) flow/decap_trial.tcl)

# The same fill by OpenROAD itself, whose filler_placement does not keep off routed wires. It reads
# the DEF, since the router's database has a newer schema.
$(DECAP_DIR)/blind/final/$(TOP).def: $(FLOW_DIR)/final/$(TOP).def flow/settings.tcl flow/decap_blind.tcl
	@mkdir -p $(DECAP_DIR)/blind
	$(call timed,decap_blind,FLOW_DIR=$(DECAP_DIR)/blind DECAP_FROM_DEF=$(FLOW_DIR)/final/$(TOP).def \
	  openroad -exit -no_splash -no_init -threads $(DECAP_THREADS) flow/decap_blind.tcl)

.SECONDARY: $(foreach variant,$(DECAP_VARIANTS) blind,$(DECAP_DIR)/$(variant)/final/$(TOP).def)

$(DECAP_DIR)/%/final/$(TOP).gds: $(DECAP_DIR)/%/final/$(TOP).def flow/gds.py
	$(call timed,decap_gds_$*,FLOW_DIR=$(DECAP_DIR)/$* $(MERGE_GDS) flow/gds.py)

# DRC of layout $(2) under the name $(1)
# The deck reads a relative report path from the layout's folder, so it gets absolute paths. The
# summary of markers is kept whatever the verdict, and the stamp only for a clean layout, so a
# failing layout fails again on the next call.
define decap_drc
$(DECAP_DIR)/drc/$(1).clean: $(2) scripts/drc_markers.py
	@mkdir -p $(DECAP_DIR)/drc
	rm -f $$@ $(DECAP_DIR)/drc/$(1).lyrdb $(DECAP_DIR)/drc/$(1).log
	$$(call timed,decap_drc_$(1),klayout -b -r $(DRC_DECK) -rd input=$$(abspath $(2)) \
	  -rd report=$$(abspath $(DECAP_DIR)/drc/$(1).lyrdb) -rd log=$$(abspath $(DECAP_DIR)/drc/$(1).log) \
	  -rd topcell=$(TOP) $(DRC_SWITCHES) -rd 'tables=$(DRC_TABLES)')
	python3 scripts/drc_markers.py $(DECAP_DIR)/drc/$(1).lyrdb $(DECAP_DIR)/drc/$(1).log $(DECAP_DIR)/drc/$(1).rpt
	touch $$@
endef

$(eval $(call decap_drc,release,$(FLOW_DIR)/final/$(TOP).gds))
$(foreach variant,$(DECAP_VARIANTS) blind,$(eval $(call decap_drc,$(variant),$(DECAP_DIR)/$(variant)/final/$(TOP).gds)))

# The fill that ignores the wires is expected to fail.
decap-blind: $(DECAP_DIR)/blind/final/$(TOP).gds
	$(MAKE) $(DECAP_DIR)/drc/blind.clean DRC_TABLES=metal1 || echo "decap-blind: DRC markers, as expected"

decap-drc: $(DECAP_DIR)/drc/release.clean $(foreach variant,$(DECAP_VARIANTS),$(DECAP_DIR)/drc/$(variant).clean)
