# Murphi models of the sequence checker and the sample buffer protocol

BUILD ?= build
RUMUR ?= rumur
RUMURFLAGS = --threads 4 --deadlock-detection stuck
CC = gcc
CFLAGS = -O2 -mcx16

# the long run covers the 20-packet outage and the packet 30 late
LONG_RUN = -e 's/PACKETS: 12;/PACKETS: 32;/' -e 's/READ_SIDE: 1;/READ_SIDE: 0;/' -e 's/--long //'

.PHONY: all clean
all: $(BUILD)/sequence.pass $(BUILD)/sequence_long.pass $(BUILD)/buffer.pass

$(BUILD):
	mkdir -p $@

$(BUILD)/sequence.m: sequence.m | $(BUILD)
	cp $< $@

$(BUILD)/sequence_long.m: sequence.m | $(BUILD)
	sed $(LONG_RUN) $< > $@

$(BUILD)/buffer.m: buffer.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the verifier exits nonzero on an error, an invariant failure or a cover not hit
$(BUILD)/%.pass: $(BUILD)/%
	./$< > $(BUILD)/$*.log 2>&1 || (tail -40 $(BUILD)/$*.log; exit 1)
	grep -A2 "State Space Explored" $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
