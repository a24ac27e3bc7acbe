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

# each mutant's test must end in BENCH FAIL with its error; on rtl/ the same test passes in control-core-reset
mutant-tests: $(MUTANT_99_BINARY)
	@log=$(MUTANT_TEST_DIR)/top_99/table.log; \
	$(call core_reset_run,$<,table,$$log); \
	last=$$(grep -v '^- \|^-Info\|^ *Time: ' $$log | tail -n 1); \
	if [ "$$last" = "BENCH FAIL" ] && grep -q -- "$(MUTANT_99_MESSAGE)" $$log; then \
	  echo "top mutant 99: table fails as it must, $$(grep -m 1 -- "$(MUTANT_99_MESSAGE)" $$log | sed 's/^.*fail: //' | cut -c 1-150)"; \
	else \
	  echo "top mutant 99: table did not fail with '$(MUTANT_99_MESSAGE)' (last line '$$last'), log $$log"; exit 1; \
	fi

.PHONY: mutant-tests
