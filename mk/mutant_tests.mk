BUILD ?= build
MUTANT_TEST_DIR ?= $(BUILD)/mutant_tests

# mutants that the sign-off command's bench lets survive, each brought back on a copy of rtl/ by its patch in
# tests/mutants (named by level and number in that command's draw), and the project's test that must fail on it
MUTANT_IDS = $(basename $(notdir $(wildcard tests/mutants/*.patch)))

# the copy's sources, in the order of rtl/, which exist once $(MUTANT_TEST_DIR)/ID/patched is made: $(1) mutant
mutant_rtl = $(addprefix $(MUTANT_TEST_DIR)/$(1)/,$(FINDING_SOURCES))

$(MUTANT_TEST_DIR)/%/patched: tests/mutants/%.patch $(FINDING_SOURCES)
	rm -rf $(MUTANT_TEST_DIR)/$*
	mkdir -p $(MUTANT_TEST_DIR)/$*
	cp -r rtl $(MUTANT_TEST_DIR)/$*/
	patch -d $(MUTANT_TEST_DIR)/$* -p1 --no-backup-if-mismatch < $< > $(MUTANT_TEST_DIR)/$*/patch.log \
	  || { cat $(MUTANT_TEST_DIR)/$*/patch.log; exit 1; }
	touch $@

# top mutant 99 sets bit 0 of one lane's DELAY in the reset values that the APB side loads with the reset push;
# the core reset bench's table test compares the core side's copy with the APB registers after each core reset
MUTANT_99_BINARY = $(MUTANT_TEST_DIR)/top_99/core_reset/Vprstx_core_reset_tb
MUTANT_99_MESSAGE = the core side's copy differs from the APB registers

$(MUTANT_99_BINARY): $(MUTANT_TEST_DIR)/top_99/patched $(CONTROL_MODELS) $(CORE_RESET_BENCH)
	@$(call core_reset_build,$(call mutant_rtl,top_99) $(CONTROL_MODELS) $(CORE_RESET_BENCH))

# lane mutant 112 holds the gain queue's copy of run at 0, so every edge of a run is a start and the queue loads
# the gain hold from a run's start on every edge; F1's test of a gain written during the run catches it
MUTANT_112_BINARY = $(MUTANT_TEST_DIR)/lane_112/control/Vprstx_control_tb
MUTANT_112_MESSAGE = $(control_message_f1_gain_issue)

$(MUTANT_112_BINARY): $(MUTANT_TEST_DIR)/lane_112/patched $(CONTROL_MODELS) $(CONTROL_BENCH)
	$(call control_build,$(call mutant_rtl,lane_112) $(CONTROL_MODELS) $(CONTROL_BENCH))

# $(1) name, $(2) log, $(3) error that the run must give
mutant_judge = last=$$(grep -v '^- \|^-Info\|^ *Time: ' $(2) | tail -n 1); \
  if [ "$$last" = "BENCH FAIL" ] && grep -q -- "$(3)" $(2); then \
    echo "$(1): fails as it must, $$(grep -m 1 -- "$(3)" $(2) | sed 's/^.*fail: //' | cut -c 1-150)"; \
  else \
    echo "$(1): did not fail with '$(3)' (last line '$$last'), log $(2)"; failed=1; \
  fi

# each mutant's test must end in BENCH FAIL with its error; on rtl/ the same tests pass in control-core-reset and
# control-tests
mutant-tests: $(MUTANT_99_BINARY) $(MUTANT_112_BINARY)
	@failed=0; \
	$(call core_reset_run,$(MUTANT_99_BINARY),table,$(MUTANT_TEST_DIR)/top_99/table.log); \
	$(call mutant_judge,top mutant 99 in table,$(MUTANT_TEST_DIR)/top_99/table.log,$(MUTANT_99_MESSAGE)); \
	$(call control_run,$(MUTANT_112_BINARY),f1_gain_issue,$(MUTANT_TEST_DIR)/lane_112/f1_gain_issue.log); \
	$(call mutant_judge,lane mutant 112 in f1_gain_issue,$(MUTANT_TEST_DIR)/lane_112/f1_gain_issue.log,$(MUTANT_112_MESSAGE)); \
	exit $$failed

.PHONY: mutant-tests
