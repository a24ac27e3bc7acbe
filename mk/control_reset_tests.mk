CORE_RESET_DIR ?= $(BUILD)/core_reset
CORE_RESET_TIMEOUT ?= 120

CORE_RESET_BENCH = tests/control/prstx_core_reset_tb.sv
CORE_RESET_TESTS = table clock_stop software_rule

# each bad table moves one access to the other row, and the run must fail naming it
CORE_RESET_BAD_RUNS = table:status_read table:id_read clock_stop:commit_write software_rule:status_read
core_reset_message_status_read = read of STATUS: listed as completing
core_reset_message_id_read = read of ID: listed as waiting
core_reset_message_commit_write = write of COMMIT: listed as completing

# $(1) sources, and the binary is $@
core_reset_build = mkdir -p $(dir $@); \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module prstx_core_reset_tb \
  -j $(CONTROL_THREADS) --Mdir $(dir $@) -o $(notdir $@) $(addprefix -v ,$(CONTROL_RTL_CELLS)) $(1) \
  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

CORE_RESET_PATCHED_BINARY = $(CORE_RESET_DIR)/patched/Vprstx_core_reset_tb
CORE_RESET_RELEASE_BINARY = $(CORE_RESET_DIR)/release/Vprstx_core_reset_tb

$(CORE_RESET_PATCHED_BINARY): $(addprefix $(CONTROL_RTL_DIR)/,$(CONTROL_RTL_FILES)) $(CONTROL_MODELS) \
  $(CORE_RESET_BENCH)
	$(call core_reset_build,$^)

$(CORE_RESET_RELEASE_BINARY): $(addprefix rtl/,$(CONTROL_RTL_FILES)) $(CONTROL_MODELS) $(CORE_RESET_BENCH)
	$(call core_reset_build,$^)

# $(1) binary, $(2) test, $(3) log, $(4) plusargs; the log's .status gets the exit code and seconds
core_reset_run = mkdir -p $(dir $(3)); start=$$(date +%s); \
  timeout $(CORE_RESET_TIMEOUT) $(1) +test=$(2) +verilator+error+limit+1000000 $(4) > $(3) 2>&1; \
  echo "$$? $$(( $$(date +%s) - start ))" > $(3).status

# $(1) binary, $(2) folder
core_reset_all = failed=0; \
  $(foreach test,$(CORE_RESET_TESTS),$(call core_reset_run,$(1),$(test),$(2)/$(test).log); \
    $(CONTROL_JUDGE) pass $(2)/$(test).log $(test) || failed=1; \
    grep '^MEASURE' $(2)/$(test).log | sed 's/^MEASURE /  /';) \
  exit $$failed

# accesses during a core reset and with clk_core stopped, and the rule for software, on the patched RTL
control-core-reset: $(CORE_RESET_PATCHED_BINARY)
	@$(call core_reset_all,$<,$(CORE_RESET_DIR)/patched)

# the same on release 1.4's RTL, which the fix of release 1.5 leaves as it is here
control-core-reset-release: $(CORE_RESET_RELEASE_BINARY)
	@$(call core_reset_all,$<,$(CORE_RESET_DIR)/release)

# wrong tables on the patched RTL, each of which must fail on the access that it moved
control-core-reset-fail: $(CORE_RESET_PATCHED_BINARY)
	@failed=0; \
	$(foreach run,$(CORE_RESET_BAD_RUNS),$(call core_reset_run,$<,$(word 1,$(subst :, ,$(run))),\
	  $(CORE_RESET_DIR)/bad/$(subst :,_,$(run)).log,+misclassify=$(word 2,$(subst :, ,$(run)))); \
	  $(CONTROL_JUDGE) fail $(CORE_RESET_DIR)/bad/$(subst :,_,$(run)).log $(subst :,_,$(run)) \
	  "$(core_reset_message_$(word 2,$(subst :, ,$(run))))" || failed=1;) \
	exit $$failed

.PHONY: control-core-reset control-core-reset-release control-core-reset-fail
