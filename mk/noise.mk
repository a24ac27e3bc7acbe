NOISE_DIR ?= $(BUILD)/noise
NOISE_DATABASE ?= $(BUILD)/prstx/final.odb
NOISE_PARASITICS ?= $(BUILD)/prstx/eco.spef
NOISE_LANE_DATABASE ?= $(BUILD)/prstx_lane/final.odb
NOISE_LANE_PARASITICS ?= $(BUILD)/prstx_lane/eco.spef
NOISE_LANE_VIEWS ?= $(BUILD)/prstx_lane/views
NOISE_COUPLING_FACTOR ?= 1
NOISE_THREADS ?= 4
NOISE_LEVELS = prstx_lane prstx
NOISE_CORNERS = SS FF
NOISE_RUNS = $(foreach level,$(NOISE_LEVELS),$(foreach corner,$(NOISE_CORNERS),$(level)-$(corner)))

noise_database_prstx = $(NOISE_DATABASE)
noise_parasitics_prstx = $(NOISE_PARASITICS)
noise_database_prstx_lane = $(NOISE_LANE_DATABASE)
noise_parasitics_prstx_lane = $(NOISE_LANE_PARASITICS)

# the kit's extraction rules hold a single corner, so the flow writes one extraction of each level (route and eco
# stages) and no fast one; both corners read it
noise_parasitics_note = , the flow's only extraction of the level, read at both SS and FF

# the router's noise analysis on a scratch copy of a routed level at one corner; its repair is tried and taken back,
# the copy is never written and is deleted afterwards, and the target depends on no stage, so that it never rebuilds
# a level. $(1) level, $(2) corner
define noise_run
noise-scan-$(1)-$(2): LAYOUT_THREADS = $(NOISE_THREADS)
noise-scan-$(1)-$(2):
	@test -f $(noise_database_$(1)) || { echo "noise-scan-$(1)-$(2): $(noise_database_$(1)) is missing"; exit 1; }
	mkdir -p $(NOISE_DIR)/$(1)_$(2)
	rm -f $(NOISE_DIR)/$(1)_$(2)/*.txt
	cp $(noise_database_$(1)) $(NOISE_DIR)/$(1)_$(2)/scratch.odb
	$(call stage_environment,$(1)) BUILD_DIR=$(NOISE_DIR)/$(1)_$(2) LANE_VIEWS_DIR=$(NOISE_LANE_VIEWS) \
	  NOISE_DIR=$(NOISE_DIR)/$(1)_$(2) NOISE_CORNER=$(2) NOISE_DATABASE=$(NOISE_DIR)/$(1)_$(2)/scratch.odb \
	  NOISE_SOURCE=$(noise_database_$(1)) NOISE_PARASITICS=$(noise_parasitics_$(1)) \
	  NOISE_PARASITICS_NOTE="$(noise_parasitics_note)" NOISE_COUPLING_FACTOR=$(NOISE_COUPLING_FACTOR) \
	  $$(call run_layout,tools/noise_scan.tcl,$(NOISE_DIR)/$(1)_$(2)/noise_scan.log); \
	  status=$$$$?; rm -f $(NOISE_DIR)/$(1)_$(2)/scratch.odb; \
	  if [ $$$$status -ne 0 ]; then tail -5 $(NOISE_DIR)/$(1)_$(2)/noise_scan.log; echo "noise-scan-$(1)-$(2): FAIL"; exit 1; fi
	@grep -q '^noise scan: wrote' $(NOISE_DIR)/$(1)_$(2)/noise_scan.log && test -s $(NOISE_DIR)/$(1)_$(2)/noise_table.txt \
	  && test -s $(NOISE_DIR)/$(1)_$(2)/summary.txt || { echo "noise-scan-$(1)-$(2): FAIL, the scan left no table"; exit 1; }
	@grep '^noise scan:' $(NOISE_DIR)/$(1)_$(2)/noise_scan.log
	@head -1 $(NOISE_DIR)/$(1)_$(2)/noise_table.txt
	@awk -F '\t' 'NR > 1' $(NOISE_DIR)/$(1)_$(2)/named.txt | column -t -s "$$$$(printf '\t')"
	@echo "noise-scan-$(1)-$(2): PASS, the analysis ran on $(noise_database_$(1)) with $(noise_parasitics_$(1))"

.PHONY: noise-scan-$(1)-$(2)
endef
$(foreach level,$(NOISE_LEVELS),$(foreach corner,$(NOISE_CORNERS),$(eval $(call noise_run,$(level),$(corner)))))

# nets named ahead of set or reset pins, gate enables and block pins, and nets that the router counts at set or reset
# pins and block inputs without naming them, must all be cured, so any of them fails the summary
define noise_summary
@first=1; for run in $(subst -,_,$(NOISE_RUNS)); do \
  test -s $(NOISE_DIR)/$$run/summary.txt || { echo "noise-scan: $(NOISE_DIR)/$$run/summary.txt is missing" >&2; exit 1; }; \
  tail -n +$$((2 - first)) $(NOISE_DIR)/$$run/summary.txt; first=0; \
done > $(NOISE_DIR)/summary.txt
@awk -F '\t' 'NF != 16 || (NR > 1 && !($$5 $$6 $$7 $$8 $$9 $$10 $$11 $$12 $$14 ~ /^[0-9]+$$/)) \
  { print "noise-scan: unparsed summary line " NR; bad = 1 } END { exit bad }' $(NOISE_DIR)/summary.txt
@column -t -s "$$(printf '\t')" $(NOISE_DIR)/summary.txt
@first=1; for run in $(subst -,_,$(NOISE_RUNS)); do \
  awk -F '\t' -v run=$$run -v first=$$first '(NR == 1 && first) { print "run\t" $$0 } NR > 1 { print run "\t" $$0 }' \
    $(NOISE_DIR)/$$run/named.txt; first=0; \
done > $(NOISE_DIR)/named.txt
@if [ $$(wc -l < $(NOISE_DIR)/named.txt) -gt 1 ]; then column -t -s "$$(printf '\t')" $(NOISE_DIR)/named.txt; fi
@awk -F '\t' 'NR > 1 && $$5 + $$6 + $$7 + $$9 + $$10 + $$11 > 0 { bad = 1; \
  print "noise-scan: " $$1 " at " $$2 ": named " $$5 " set or reset, " $$6 " gate enable, " $$7 " block pin; counted " \
    $$9 " flip, " $$10 " at set or reset pins, " $$11 " block inputs" } \
  END { exit bad }' $(NOISE_DIR)/summary.txt || { echo "noise-scan: FAIL, nets to cure"; exit 1; }
@echo "noise-scan: PASS, no net named ahead of a set or reset pin, a gate enable or a block pin at any level or corner"
endef

noise-scan: $(addprefix noise-scan-,$(NOISE_RUNS))
	$(noise_summary)

noise-summary:
	$(noise_summary)

# without the routed extraction the router would fall back on placement estimates, so the scan must fail
noise-scan-fail:
	@mkdir -p $(NOISE_DIR)
	@if $(MAKE) --no-print-directory noise-scan-prstx_lane-FF NOISE_DIR=$(NOISE_DIR)/no_parasitics \
	  NOISE_LANE_PARASITICS=$(NOISE_DIR)/no_parasitics/absent.spef > $(NOISE_DIR)/fail_no_parasitics.log 2>&1; then \
	  echo "noise-scan-fail: a scan without parasitics passed"; exit 1; fi
	@grep -m1 "the extraction .*/absent.spef is missing" $(NOISE_DIR)/fail_no_parasitics.log \
	  || { echo "noise-scan-fail: the scan failed, but not on the missing extraction"; exit 1; }
	@echo "noise-scan-fail: the scan without parasitics failed"

.PHONY: noise-scan noise-summary noise-scan-fail
