# Eight-stream derivative: its design description, sign-off configuration, build, checks and settings

DESIGN_JSON = design_s8.json
FLOW_DIR = build/s8
HANDOFF_DIR = build/handoff_s8
CHECKS_DIR = build/checks_s8
SIGNOFF_CONFIG = signoff/ingoda_tae_s8.toml
SIGNOFF_REPORT = build/signoff/ingoda_tae_s8/report.json
VARIANT_SETTINGS = flow/settings_s8.tcl
CORRELATION_MODES = func shift capture
CHECK_MODES = func shift capture
# The test modes get a typical model as well.
TEST_CORNERS = slow typ fast
export VARIANT_SETTINGS
# The placement stage's own list of the spare cells, whose flops the scan checks exempt
SPARE_LIST ?= $(FLOW_DIR)/spare_cells.csv
# The derivative's section of the integration notes adds its outline, supply, scan chains and
# functional margin.
INTEGRATION_TABLE_INPUTS = $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SIGNOFF_REPORT) $(FUNCTIONAL_MARGIN)
INTEGRATION_TABLE_OPTIONS = --release 2.0 --test-corners $(TEST_CORNERS) --signoff $(HANDOFF_SIGNOFF_REPORT) \
  --functional-margin $(FUNCTIONAL_MARGIN)
