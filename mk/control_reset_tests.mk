CORE_RESET_DIR ?= $(BUILD)/core_reset
CORE_RESET_TIMEOUT ?= 120

CORE_RESET_BENCH = tests/control/prstx_core_reset_tb.sv
CORE_RESET_TESTS = table clock_stop software_bring_up short_reset

# each bad table moves one access to another row, and the run must fail naming it
CORE_RESET_BAD_RUNS = table:status_read table:id_read table:fcw1_write clock_stop:commit_write \
  software_bring_up:status_read
core_reset_message_status_read = read of STATUS: listed as completing as usual
core_reset_message_id_read = read of ID: listed as refused
core_reset_message_fcw1_write = write of FCW_1: listed as refused
core_reset_message_commit_write = write of COMMIT: listed as completing

# the copy of finding E3, an APB side blind to the core reset, must fail every case that the reset rule decides
CORE_RESET_FINDING_TESTS = table clock_stop software_bring_up
core_reset_message_e3 = waited with apb_pready low

# $(1) sources, and the binary is $@
core_reset_build = echo "building $@"; mkdir -p $(dir $@); \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module prstx_core_reset_tb \
  -j $(CONTROL_THREADS) --Mdir $(dir $@) -o $(notdir $@) $(addprefix -v ,$(CONTROL_RTL_CELLS)) $(1) \
  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

CORE_RESET_BINARY = $(CORE_RESET_DIR)/rtl/Vprstx_core_reset_tb
CORE_RESET_E3_BINARY = $(CORE_RESET_DIR)/e3/Vprstx_core_reset_tb

$(CORE_RESET_BINARY): $(addprefix rtl/,$(CONTROL_RTL_FILES)) $(CONTROL_MODELS) $(CORE_RESET_BENCH)
	@$(call core_reset_build,$^)

$(CORE_RESET_E3_BINARY): $(FINDING_DIR)/e3/patched $(CONTROL_MODELS) $(CORE_RESET_BENCH)
	@$(call core_reset_build,$(call finding_rtl,e3) $(CONTROL_MODELS) $(CORE_RESET_BENCH))

# $(1) binary, $(2) test, $(3) log, $(4) plusargs; the log's .status gets the exit code and seconds
core_reset_run = mkdir -p $(dir $(3)); start=$$(date +%s); \
  timeout $(CORE_RESET_TIMEOUT) $(1) +test=$(2) +verilator+error+limit+1000000 $(4) > $(3) 2>&1; \
  echo "$$? $$(( $$(date +%s) - start ))" > $(3).status

# accesses during a core reset, with clk_core running and stopped, a CPU's bring-up around its own rst_n, and
# accesses right after a short reset, on rtl/
control-core-reset: $(CORE_RESET_BINARY)
	@failed=0; \
	$(foreach test,$(CORE_RESET_TESTS),$(call core_reset_run,$<,$(test),$(CORE_RESET_DIR)/rtl/$(test).log); \
	  $(CONTROL_JUDGE) pass $(CORE_RESET_DIR)/rtl/$(test).log $(test) || failed=1; \
	  grep '^MEASURE' $(CORE_RESET_DIR)/rtl/$(test).log | sed 's/^MEASURE /  /';) \
	exit $$failed

# the copy of finding E3, where every access that needs the core side waits for as long as rst_n is low
control-core-reset-e3: $(CORE_RESET_E3_BINARY)
	@failed=0; \
	$(foreach test,$(CORE_RESET_FINDING_TESTS),$(call core_reset_run,$<,$(test),$(CORE_RESET_DIR)/e3/$(test).log,\
	  +finding=e3); \
	  $(CONTROL_JUDGE) fail $(CORE_RESET_DIR)/e3/$(test).log e3_$(test) "$(core_reset_message_e3)" || failed=1;) \
	exit $$failed

# wrong tables on rtl/, each of which must fail on the access that it moved, and the copy of finding E3
control-core-reset-fail: $(CORE_RESET_BINARY) control-core-reset-e3
	@failed=0; \
	$(foreach run,$(CORE_RESET_BAD_RUNS),$(call core_reset_run,$<,$(word 1,$(subst :, ,$(run))),\
	  $(CORE_RESET_DIR)/bad/$(subst :,_,$(run)).log,+misclassify=$(word 2,$(subst :, ,$(run)))); \
	  $(CONTROL_JUDGE) fail $(CORE_RESET_DIR)/bad/$(subst :,_,$(run)).log $(subst :,_,$(run)) \
	  "$(core_reset_message_$(word 2,$(subst :, ,$(run))))" || failed=1;) \
	exit $$failed

.PHONY: control-core-reset control-core-reset-e3 control-core-reset-fail
