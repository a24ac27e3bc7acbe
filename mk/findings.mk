BUILD ?= build
FINDING_DIR ?= $(BUILD)/findings

# each finding's fault, brought back on a copy of rtl/ by its patch in tests/faults, as a bad input of its tests
FINDING_IDS = $(basename $(notdir $(wildcard tests/faults/*.patch)))
FINDING_SOURCES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# the copy's sources, in the order of rtl/, which exist once $(FINDING_DIR)/ID/patched is made: $(1) finding
finding_rtl = $(addprefix $(FINDING_DIR)/$(1)/,$(FINDING_SOURCES))

$(FINDING_DIR)/%/patched: tests/faults/%.patch $(FINDING_SOURCES)
	rm -rf $(FINDING_DIR)/$*
	mkdir -p $(FINDING_DIR)/$*
	cp -r rtl $(FINDING_DIR)/$*/
	patch -d $(FINDING_DIR)/$* -p1 --no-backup-if-mismatch < $< > $(FINDING_DIR)/$*/patch.log \
	  || { cat $(FINDING_DIR)/$*/patch.log; exit 1; }
	touch $@

finding-copies: $(addprefix $(FINDING_DIR)/,$(addsuffix /patched,$(FINDING_IDS)))

.PHONY: finding-copies

# the findings' directed tests on rtl/ and on their copies, and the tests that catch mutant survivors; make signoff
# also runs the control tests on the final netlists
FINDING_TESTS = control-tests control-tests-fail control-core-reset control-core-reset-fail crossing-tests \
  crossing-tests-fail unit-rules-fail mutant-tests
FINDING_CHECKS = $(FINDING_TESTS) control-reset-length control-tests-final

control-tests-final: $(TOP_FINAL)/prstx.gds $(LANE_FINAL)/prstx_lane.gds
	$(MAKE) --no-print-directory control-tests-gates CONTROL_DIR=$(BUILD)/control_final \
	  CONTROL_NETLIST=$(TOP_FINAL)/prstx.v CONTROL_LANE_NETLIST=$(LANE_FINAL)/prstx_lane.v

.PHONY: control-tests-final

# the clock unit's bench and the update register's bench, each on the copy of the finding that its rule of release
# 1.5 catches: E2's copy must give an unexpected sync error on every seed, and on E4's copy case meet must pass
# and case disarm fail on a compared register
UNIT_RULES_DIR ?= $(BUILD)/unit_rules
UNIT_RULES_SEEDS = 1 2 3

unit-rules-fail: $(FINDING_DIR)/e2/patched $(FINDING_DIR)/e4/patched
	@failed=0; \
	out=$(abspath $(UNIT_RULES_DIR))/clocks_e2; rm -rf $$out; mkdir -p $$out; \
	BUILD_DIR=$$out RTL_DIR=$(abspath $(FINDING_DIR))/e2/rtl bash tests/unit/clocks/run.sh $(UNIT_RULES_SEEDS) \
	  > $$out.log 2>&1; \
	for seed in $(UNIT_RULES_SEEDS); do \
	  log=$$out/design/seed$$seed.log; \
	  if [ -s $$log ] && grep -q "^UNIT FAIL" $$log && grep -q "^ERROR at edge [0-9]*: unexpected sync error" $$log; \
	  then echo "clocks on E2's copy, seed $$seed: $$(grep -m 1 '^ERROR at edge' $$log | cut -c 1-80)"; \
	  else echo "clocks on E2's copy, seed $$seed: did not fail with an unexpected sync error, log $$out.log"; \
	    failed=1; fi; \
	done; \
	out=$(abspath $(UNIT_RULES_DIR))/top_e4; rm -rf $$out; mkdir -p $$out; \
	if $(MAKE) --no-print-directory -C tests/unit/top update BUILD=$$out \
	  UPDATE_REGISTER=$(abspath $(FINDING_DIR))/e4/rtl/top/prstx_update_register.sv > $$out.log 2>&1; then \
	  echo "update register on E4's copy: passed, log $$out.log"; failed=1; \
	elif ! grep -q "^BENCH PASS" $$out/update_meet/run.log 2>/dev/null; then \
	  echo "update register on E4's copy: case meet did not pass, log $$out.log"; failed=1; \
	elif ! grep -q "^cycle [0-9]*: got" $$out/update_disarm/run.log 2>/dev/null; then \
	  echo "update register on E4's copy: case disarm did not fail on a compared register, log $$out.log"; failed=1; \
	else \
	  echo "update register on E4's copy: case disarm fails, $$(grep -m 1 '^cycle [0-9]*: got' \
	    $$out/update_disarm/run.log | cut -c 1-60)"; \
	fi; \
	exit $$failed

.PHONY: unit-rules-fail
