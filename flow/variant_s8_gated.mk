# Eight-stream block with clock gating (releases 2.1 to 2.4): the derivative's RTL and outline, with the
# registers of each shared enable behind one clock gate

DESIGN_JSON = design_s8.json
FLOW_DIR = build/s8_gated
HANDOFF_DIR = build/handoff_s8_gated
CHECKS_DIR = build/checks_s8_gated
SIGNOFF_CONFIG = signoff/ingoda_tae_s8_gated.toml
SIGNOFF_REPORT = build/signoff/ingoda_tae_s8_gated/report.json
VARIANT_SETTINGS = flow/settings_s8_gated.tcl
CORRELATION_MODES = func shift capture
CHECK_MODES = func shift capture
TEST_CORNERS = slow typ fast
export VARIANT_SETTINGS
SPARE_LIST ?= $(FLOW_DIR)/spare_cells.csv
# Every spare cluster has a clock gate (spare_clock_gates in the settings).
SPARE_GATES = 1

# Synthesis gates by inference, over one period for all clocks (clk_core's).
SYNTH_CLOCK_GATING = 1
SYNTH_PERIOD = 8.695
UNGATED_REGISTERS = flow/ungated_registers.txt
# the ECO stage's crosstalk hold endpoints, named again in the settings
CROSSTALK_HOLD_REPAIRS = flow/crosstalk_hold_repairs_2.4.txt
export SYNTH_CLOCK_GATING SYNTH_PERIOD UNGATED_REGISTERS

INTEGRATION_TABLE_INPUTS = $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SIGNOFF_REPORT) $(FUNCTIONAL_MARGIN)
INTEGRATION_TABLE_OPTIONS = --release 2.4 --test-corners $(TEST_CORNERS) --signoff $(HANDOFF_SIGNOFF_REPORT) \
  --functional-margin $(FUNCTIONAL_MARGIN)

# The crosstalk bound runs in OpenSTA, whose factor-1 timing equals the sign-off's.
CROSSTALK_TIMER = sta
