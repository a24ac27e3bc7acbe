BUILD ?= build
CONTROL_DIR ?= $(BUILD)/control
CONTROL_THREADS ?= 4
CONTROL_TIMEOUT ?= 300
CONTROL_NETLIST ?=
CONTROL_LANE_NETLIST ?=
CONTROL_EXPECT ?= pass

# mk/findings.mk sets it too, but is included after this file, and the rule of the copies' benches needs it first
FINDING_DIR ?= $(BUILD)/findings

CONTROL_BENCH = tests/control/prstx_control_tb.sv
CONTROL_JUDGE = bash tests/control/judge.sh
CONTROL_MODELS = tb/models/fakeram_256x64.sv
CONTROL_RTL_FILES = $(patsubst rtl/%,%,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)))
CONTROL_LANE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
CONTROL_RTL_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

# each finding's tests, run on the copy of rtl/ that brings its fault back (mk/findings.mk)
CONTROL_FINDINGS = e1 e2 e4 f1 f2
control_tests_e1 = e1_length_lead4 e1_length_lead100 e1_apb_reset_lead4 e1_apb_reset_lead100
control_tests_e2 = e2_first_sync
control_tests_e4 = e4_apb_reset e4_commit_loads e4_fetch_push_after_id
control_tests_f1 = f1_gain_issue f1_gain_short f1_gain_gap
control_tests_f2 = f2_zero_prompt f2_zero_prompt_windows

# tests that must pass on every RTL, and the message that each other test must give on its finding's copy
CONTROL_PASS_TESTS = e4_commit_loads e4_fetch_push_after_id
CONTROL_TESTS = $(foreach finding,$(CONTROL_FINDINGS),$(control_tests_$(finding)))
CONTROL_FAULT_TESTS = $(filter-out $(CONTROL_PASS_TESTS),$(CONTROL_TESTS))
control_message_e1_length_lead4 = where the occasion's run must be dropped
control_message_e1_length_lead100 = where the occasion's run must be dropped
control_message_e1_apb_reset_lead4 = where the occasion's run must be dropped
control_message_e1_apb_reset_lead100 = where the occasion's run must be dropped
control_message_e2_first_sync = STATUS.sync_error set by the first sync after a core reset
control_message_e4_apb_reset = COMMIT read after the APB reset's push: COMMIT reads
control_message_f1_gain_issue = of run [0-9]* is [0-9a-f]*, [0-9a-f]* in the runs without the write
control_message_f1_gain_short = of run [0-9]* is [0-9a-f]*, [0-9a-f]* in the runs without the write
control_message_f1_gain_gap = of run [0-9]* is [0-9a-f]*, [0-9a-f]* in the runs without the write
control_message_f2_zero_prompt = after windows whose prompt sum is zero, 0 expected
control_message_f2_zero_prompt_windows = after windows whose prompt sum is zero, 0 expected

# $(1) test: pass or fail on its finding's copy
control_expect = $(if $(filter $(1),$(CONTROL_PASS_TESTS)),pass,fail)

# benches of the RTL; $(1) sources, and the binary is $@
control_build = mkdir -p $(dir $@); \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module prstx_control_tb -j $(CONTROL_THREADS) \
  --Mdir $(dir $@) -o $(notdir $@) $(addprefix -v ,$(CONTROL_RTL_CELLS)) $(1) > $(dir $@)build.log 2>&1 \
  || { tail -30 $(dir $@)build.log; exit 1; }

CONTROL_BINARY = $(CONTROL_DIR)/rtl/Vprstx_control_tb
control_finding_binary = $(CONTROL_DIR)/findings/$(1)/Vprstx_control_tb

$(CONTROL_BINARY): $(addprefix rtl/,$(CONTROL_RTL_FILES)) $(CONTROL_MODELS) $(CONTROL_BENCH)
	$(call control_build,$^)

$(CONTROL_DIR)/findings/%/Vprstx_control_tb: $(FINDING_DIR)/%/patched $(CONTROL_MODELS) $(CONTROL_BENCH)
	$(call control_build,$(call finding_rtl,$*) $(CONTROL_MODELS) $(CONTROL_BENCH))

# $(1) binary, $(2) test, $(3) log, $(4) plusargs; the log's .status gets the exit code and seconds
control_run = mkdir -p $(dir $(3)); start=$$(date +%s); \
  timeout $(CONTROL_TIMEOUT) $(1) +test=$(2) +verilator+error+limit+1000000 $(4) > $(3) 2>&1; \
  echo "$$? $$(( $$(date +%s) - start ))" > $(3).status

# every test on rtl/
control-tests: $(CONTROL_BINARY)
	@failed=0; \
	$(foreach test,$(CONTROL_TESTS),$(call control_run,$<,$(test),$(CONTROL_DIR)/rtl/$(test).log); \
	  $(CONTROL_JUDGE) pass $(CONTROL_DIR)/rtl/$(test).log $(test) || failed=1;) \
	exit $$failed

# each finding's tests on its copy, where every fault test must fail with its message
control-tests-fail: $(foreach finding,$(CONTROL_FINDINGS),$(call control_finding_binary,$(finding)))
	@failed=0; \
	$(foreach finding,$(CONTROL_FINDINGS),$(foreach test,$(control_tests_$(finding)),\
	  $(call control_run,$(call control_finding_binary,$(finding)),$(test),\
	  $(CONTROL_DIR)/findings/$(finding)/$(test).log); \
	  $(CONTROL_JUDGE) $(call control_expect,$(test)) $(CONTROL_DIR)/findings/$(finding)/$(test).log \
	  "$(test) on the $(finding) copy" "$(control_message_$(test))" || failed=1;)) \
	exit $$failed

# the same tests on a netlist of the top in the project's gate simulation (tools/sim_checks.mk), with the kit's
# cell models of every threshold flavour, and the lanes as RTL unless CONTROL_LANE_NETLIST names theirs;
# CONTROL_EXPECT=fail judges the fault tests as control-tests-fail does, for a netlist that holds the faults
CONTROL_GATE_LANES = $(if $(CONTROL_LANE_NETLIST),$(CONTROL_LANE_NETLIST),$(CONTROL_LANE_RTL))
CONTROL_GATE_SOURCES = +define+CONTROL_GATES \
  $(abspath $(CONTROL_NETLIST) $(CONTROL_GATE_LANES) $(CONTROL_MODELS) $(CONTROL_BENCH))

control_gate_run = mkdir -p $(CONTROL_DIR)/gates; start=$$(date +%s); \
  $(call run_sim_check,$(CONTROL_DIR)/gates/$(1).log,prstx_control_tb,$(CONTROL_GATE_SOURCES),+test=$(1)); \
  echo "$$? $$(( $$(date +%s) - start ))" > $(CONTROL_DIR)/gates/$(1).log.status

control-tests-gates: $(SIM_CHECKS_CELLS)
	@test -n "$(CONTROL_NETLIST)" \
	  || { echo "control-tests-gates: name the top's netlist, as in make CONTROL_NETLIST=path/to/prstx.v"; exit 1; }
	@for netlist in $(CONTROL_NETLIST) $(CONTROL_LANE_NETLIST); do \
	  test -s $$netlist || { echo "control-tests-gates: no netlist $$netlist"; exit 1; }; done
	@echo "control-tests-gates: top $(CONTROL_NETLIST), lanes $(if $(CONTROL_LANE_NETLIST),$(CONTROL_LANE_NETLIST),as RTL)"
	@failed=0; \
	$(foreach test,$(CONTROL_TESTS),$(call control_gate_run,$(test)); \
	  $(CONTROL_JUDGE) $(if $(filter $(test),$(CONTROL_FAULT_TESTS)),$(CONTROL_EXPECT),pass) \
	  $(CONTROL_DIR)/gates/$(test).log $(test) "$(control_message_$(test))" || failed=1;) \
	exit $$failed

# clk_core edges on which the core registers see reset, for the shortest rst_n; the run that asks for the 23 edges
# of the documents must fail while the figure is below it
control-reset-length: $(CONTROL_BINARY)
	@$(call control_run,$<,reset_length,$(CONTROL_DIR)/rtl/reset_length.log,+required_edges=14)
	@$(CONTROL_JUDGE) pass $(CONTROL_DIR)/rtl/reset_length.log reset_length
	@grep "^rst_n low\|^FIGURE" $(CONTROL_DIR)/rtl/reset_length.log
	@$(call control_run,$<,reset_length,$(CONTROL_DIR)/rtl/reset_length_23.log,+required_edges=23)
	@$(CONTROL_JUDGE) fail $(CONTROL_DIR)/rtl/reset_length_23.log reset_length "fewer than 23"

.PHONY: control-tests control-tests-fail control-tests-gates control-reset-length
