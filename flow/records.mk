# Rebuilt releases against their records, included by the Makefile after flow/eco1.mk

RELEASE_RECORDS = flow/release_records.txt
RECORD_BUILD ?= build
# the releases to compare, all by default (make release-compare RELEASES="2.4")
RELEASES ?=
RECORD_ROWS = awk -v only="$(RELEASES)" '!/^\#/ && NF && (only == "" || index(" " only " ", " " $$1 " "))' $(RELEASE_RECORDS)
RECORDED_FILES = $(addprefix $(RECORD_BUILD)/,$(shell $(RECORD_ROWS) | awk '{ print $$2 }'))

.PHONY: release-compare

# Every recorded view is rebuilt where a rule makes it, and must match its record exactly.
release-compare: $(RECORDED_FILES)
	@compared=0; failed=0; \
	$(RECORD_ROWS) > $(RECORD_BUILD)/release_rows.txt; \
	while read -r release file kind digest rest; do \
	  path=$(RECORD_BUILD)/$$file; \
	  case "$$kind" in \
	    sha256) found=$$(sha256sum "$$path") || found="" ;; \
	    gds-content) found=$$(python3 scripts/gds_content.py "$$path") || found="" ;; \
	    *) echo "release $$release: $$file has an unknown kind '$$kind'"; failed=1; continue ;; \
	  esac; \
	  found=$${found%% *}; \
	  compared=$$((compared + 1)); \
	  if [ -z "$$found" ]; then \
	    echo "release $$release: $$path could not be read"; failed=1; \
	  elif [ "$$found" != "$$digest" ]; then \
	    echo "release $$release: $$path differs, $$kind $$found, recorded $$digest"; failed=1; \
	  else \
	    echo "release $$release: $$file equals the record ($$kind)"; \
	  fi; \
	done < $(RECORD_BUILD)/release_rows.txt; \
	if [ $$compared -eq 0 ]; then echo "release compare: no record in $(RELEASE_RECORDS)"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "release compare: FAIL"; exit 1; fi; \
	echo "release compare: PASS, $$compared views of $(RECORD_BUILD)"
