# Congestion map of the repaired placement: the share of Metal2 and Metal3 tracks that its
# global routes use, as a picture and the tightest windows. Not part of the flow.

CONGESTION_AT ?= 400 1065

.PHONY: congestion-map
congestion-map: $(FLOW_DIR)/repaired.def
	@mkdir -p $(LOGS) $(REPORTS)
	GUIDES=$(REPORTS)/congestion_guides.txt $(PLACE_ROUTE) flow/congestion_map.tcl > $(LOGS)/congestion_map.log 2>&1 \
	  || { tail -20 $(LOGS)/congestion_map.log; exit 1; }
	python3 scripts/congestion_map.py $(REPORTS)/congestion_guides.txt --def $(FLOW_DIR)/repaired.def \
	  --picture $(REPORTS)/congestion_map.png --at $(CONGESTION_AT) | tee $(REPORTS)/congestion_map.rpt
	@sed -n '/^routability check$$/,$$p' $(LOGS)/congestion_map.log | tee -a $(REPORTS)/congestion_map.rpt
