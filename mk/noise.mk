NOISE_DIR ?= $(BUILD)/noise
NOISE_DATABASE ?= $(BUILD)/prstx/final.odb
NOISE_PARASITICS ?= $(BUILD)/prstx/eco.spef
NOISE_COUPLING_FACTOR ?= 1
NOISE_THREADS ?= 4

# the router's noise analysis on a scratch copy of the routed top; its repair is tried and taken back, the copy is
# never written and is deleted afterwards, and the target depends on no stage, so that it never rebuilds the top
noise-scan: LAYOUT_THREADS = $(NOISE_THREADS)
noise-scan:
	@test -f $(NOISE_DATABASE) || { echo "noise-scan: $(NOISE_DATABASE) is missing"; exit 1; }
	mkdir -p $(NOISE_DIR)
	rm -f $(NOISE_DIR)/noise_table.txt $(NOISE_DIR)/cures.txt $(NOISE_DIR)/messages.txt
	cp $(NOISE_DATABASE) $(NOISE_DIR)/scratch.odb
	$(call stage_environment,prstx) BUILD_DIR=$(NOISE_DIR) NOISE_DIR=$(NOISE_DIR) \
	  NOISE_DATABASE=$(NOISE_DIR)/scratch.odb NOISE_PARASITICS=$(NOISE_PARASITICS) \
	  NOISE_COUPLING_FACTOR=$(NOISE_COUPLING_FACTOR) \
	  $(call run_layout,tools/noise_scan.tcl,$(NOISE_DIR)/noise_scan.log); \
	  status=$$?; rm -f $(NOISE_DIR)/scratch.odb; \
	  if [ $$status -ne 0 ]; then tail -5 $(NOISE_DIR)/noise_scan.log; echo "noise-scan: FAIL"; exit 1; fi
	@grep -q '^noise scan: wrote' $(NOISE_DIR)/noise_scan.log && test -s $(NOISE_DIR)/noise_table.txt \
	  || { echo "noise-scan: FAIL, the scan left no table"; exit 1; }
	@grep '^noise scan:' $(NOISE_DIR)/noise_scan.log
	@awk -F '\t' 'NR == 1 || $$1 == "set_reset" || $$11 != "-"' $(NOISE_DIR)/noise_table.txt | column -t -s "$$(printf '\t')"
	@echo "noise-scan: PASS, the analysis ran on $(NOISE_DATABASE) with $(NOISE_PARASITICS)"

# without the routed extraction the router would fall back on placement estimates, so the scan must fail
noise-scan-fail:
	@if $(MAKE) --no-print-directory noise-scan NOISE_DIR=$(NOISE_DIR)/no_parasitics \
	  NOISE_PARASITICS=$(NOISE_DIR)/no_parasitics/absent.spef > $(NOISE_DIR)/fail_no_parasitics.log 2>&1; then \
	  echo "noise-scan-fail: a scan without parasitics passed"; exit 1; fi
	@grep -m1 "is missing" $(NOISE_DIR)/fail_no_parasitics.log
	@echo "noise-scan-fail: the scan without parasitics failed"

.PHONY: noise-scan noise-scan-fail
