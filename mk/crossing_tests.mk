CROSSING_DIR ?= $(BUILD)/crossing
CROSSING_THREADS ?= 4
CROSSING_TIMEOUT ?= 120
CROSSING_TRIALS ?= 300
CROSSING_SEEDS ?= 1 2

CROSSING_BENCH = tests/crossing/prstx_crossing_tb.sv
CROSSING_JUDGE = bash tests/crossing/judge.sh
CROSSING_FILES = common/prstx_sync2.sv top/prstx_apb_regs.sv top/prstx_config_cdc.sv top/prstx_reset_control.sv
CROSSING_TOOLS = tests/crossing/flatten.ys tests/crossing/flops_to_ports.py

# the inputs: rtl/ and the copies that bring back findings F3, F4 and F5
CROSSING_INPUTS = rtl f3 f4 f5
crossing_source_rtl = rtl
crossing_source_f3 = $(FINDING_DIR)/f3/rtl
crossing_source_f4 = $(FINDING_DIR)/f4/rtl
crossing_stamp_f3 = $(FINDING_DIR)/f3/patched
crossing_stamp_f4 = $(FINDING_DIR)/f4/patched
crossing_source_f5 = $(FINDING_DIR)/f5/rtl
crossing_stamp_f5 = $(FINDING_DIR)/f5/patched

# the failing runs, each with the error that it must give
CROSSING_FAIL_RUNS = f3:read_reset f4:withdraw f5:withdraw_copy
crossing_message_read_reset = apb_pready high outside an access phase
crossing_message_withdraw = read_request still high
crossing_message_withdraw_copy = configuration copy mixes two configurations

# Each side's flops become the ports state_q and state_d of its next-state function, so that the bench can take
# every flop from the inputs of before or after a crossing change. $(1) folder, $(2) sources, $(3) module,
# $(4) side (apb or core), $(5) its symbol prefix
crossing_side = yosys -q -l $(1)/$(4)_flatten.log \
    -p "read_slang --top $(3) $(2); hierarchy -top $(3); script tests/crossing/flatten.ys; write_json $(1)/$(4).json" \
  && $(PYTHON) tests/crossing/flops_to_ports.py $(1)/$(4).json --module $(3) --name crossing_$(4)_next \
    --prefix $(5) --json $(1)/$(4)_next.json --header $(1)/$(4)_state.svh > $(1)/$(4)_flops.log \
  && yosys -q -l $(1)/$(4)_next.log \
    -p "read_json $(1)/$(4)_next.json; opt -full; wreduce; opt_clean -purge; write_verilog -noattr $(1)/$(4)_next.v"

# $(1) input
crossing_build = rm -rf $(CROSSING_DIR)/$(1) && mkdir -p $(CROSSING_DIR)/$(1) \
  && $(call crossing_side,$(CROSSING_DIR)/$(1),$(addprefix $(crossing_source_$(1))/,$(wordlist 1,2,$(CROSSING_FILES))),prstx_apb_regs,apb,APB) \
  && $(call crossing_side,$(CROSSING_DIR)/$(1),$(addprefix $(crossing_source_$(1))/,common/prstx_sync2.sv top/prstx_config_cdc.sv),prstx_config_cdc,core,CORE) \
  && verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module prstx_crossing_tb \
    -j $(CROSSING_THREADS) -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1" --Mdir $(CROSSING_DIR)/$(1)/obj -o Vprstx_crossing_tb \
    -I$(CROSSING_DIR)/$(1) $(CROSSING_DIR)/$(1)/apb_next.v $(CROSSING_DIR)/$(1)/core_next.v \
    $(addprefix $(crossing_source_$(1))/,common/prstx_sync2.sv top/prstx_reset_control.sv) $(CROSSING_BENCH) \
    > $(CROSSING_DIR)/$(1)/build.log 2>&1 \
  || { tail -30 $(CROSSING_DIR)/$(1)/build.log $(CROSSING_DIR)/$(1)/*_flatten.log 2>/dev/null; exit 1; }

crossing_binary = $(CROSSING_DIR)/$(1)/obj/Vprstx_crossing_tb

define crossing_input_rules
$(call crossing_binary,$(1)): $(crossing_stamp_$(1)) $(addprefix $(if $(crossing_stamp_$(1)),rtl,$(crossing_source_$(1)))/,$(CROSSING_FILES)) \
  $(CROSSING_BENCH) $(CROSSING_TOOLS)
	@$$(call crossing_build,$(1))
endef
$(foreach input,$(CROSSING_INPUTS),$(eval $(call crossing_input_rules,$(input))))

# $(1) input, $(2) test, $(3) seed; the log's .status gets the exit code and seconds
crossing_log = $(CROSSING_DIR)/$(1)/$(2)_seed$(3).log
crossing_run = start=$$(date +%s); \
  timeout $(CROSSING_TIMEOUT) $(call crossing_binary,$(1)) +test=$(2) +trials=$(CROSSING_TRIALS) +verilator+seed+$(3) \
    > $(call crossing_log,$(1),$(2),$(3)) 2>&1; \
  echo "$$? $$(( $$(date +%s) - start ))" > $(call crossing_log,$(1),$(2),$(3)).status

# on rtl/: a core reset at a read's answer (F3), an APB reset on the edges that take and judge a request staged
# after a short core reset (F4), and one on the edge that copies such a request, whose copy must be the
# configuration of before or after the APB reset and no mix of both
CROSSING_TESTS = read_reset withdraw withdraw_copy

crossing-tests: $(call crossing_binary,rtl)
	@failed=0; \
	$(foreach test,$(CROSSING_TESTS),$(foreach seed,$(CROSSING_SEEDS),$(call crossing_run,rtl,$(test),$(seed)); \
	  $(CROSSING_JUDGE) pass $(call crossing_log,rtl,$(test),$(seed)) "rtl $(test) seed $(seed)" || failed=1;)) \
	exit $$failed

# F3's copy must fail the read test, F4's the withdrawal test and F5's the copy test
crossing-tests-fail: $(call crossing_binary,f3) $(call crossing_binary,f4) $(call crossing_binary,f5)
	@failed=0; \
	$(foreach run,$(CROSSING_FAIL_RUNS),$(foreach seed,$(CROSSING_SEEDS),\
	  $(call crossing_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(seed)); \
	  $(CROSSING_JUDGE) fail $(call crossing_log,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(seed)) \
	    "$(subst :, ,$(run)) seed $(seed)" "$(crossing_message_$(word 2,$(subst :, ,$(run))))" || failed=1;)) \
	exit $$failed

.PHONY: crossing-tests crossing-tests-fail
