BUILD ?= build
CONTROL_DIR ?= $(BUILD)/control
CONTROL_ECO_DIR ?= $(BUILD)/eco_tests
CONTROL_RTL_DIR ?= $(CONTROL_ECO_DIR)/rtl
CONTROL_PATCH ?= eco/rtl.patch
CONTROL_THREADS ?= 4
CONTROL_TIMEOUT ?= 300
CONTROL_NETLIST ?=
CONTROL_LANE_NETLIST ?=
CONTROL_EXPECT ?= pass

CONTROL_BENCH = tests/control/prstx_control_tb.sv
CONTROL_JUDGE = bash tests/control/judge.sh
CONTROL_MODELS = tb/models/fakeram_256x64.sv
CONTROL_RTL_FILES = $(patsubst rtl/%,%,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)))
CONTROL_LANE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
CONTROL_RTL_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

# the E tests, each with the message that release 1.4 must give, and a commit that must load on either RTL
CONTROL_FAULT_TESTS = e1_length_lead4 e1_length_lead100 e1_apb_reset_lead4 e1_apb_reset_lead100 e2_first_sync \
  e4_apb_reset
CONTROL_TESTS = $(CONTROL_FAULT_TESTS) e4_commit_loads e4_fetch_push_after_id
control_message_e1_length_lead4 = where the occasion's run must be dropped
control_message_e1_length_lead100 = where the occasion's run must be dropped
control_message_e1_apb_reset_lead4 = where the occasion's run must be dropped
control_message_e1_apb_reset_lead100 = where the occasion's run must be dropped
control_message_e2_first_sync = STATUS.sync_error set by the first sync after a core reset
control_message_e4_apb_reset = COMMIT read after the APB reset's push: COMMIT reads

# patched copy of the RTL, remade when rtl/ or the patch changes
CONTROL_PATCHED = $(CONTROL_ECO_DIR)/rtl/patched

$(CONTROL_PATCHED): $(addprefix rtl/,$(CONTROL_RTL_FILES)) rtl/common rtl/lane rtl/top $(CONTROL_PATCH)
	rm -rf $(CONTROL_ECO_DIR)/rtl
	mkdir -p $(CONTROL_ECO_DIR)/rtl
	cp -r rtl/common rtl/lane rtl/top $(CONTROL_ECO_DIR)/rtl/
	patch -d $(CONTROL_ECO_DIR) -p1 --no-backup-if-mismatch < $(CONTROL_PATCH) > $(CONTROL_ECO_DIR)/patch.log \
	  || { cat $(CONTROL_ECO_DIR)/patch.log; exit 1; }
	touch $@

$(addprefix $(CONTROL_ECO_DIR)/rtl/,$(CONTROL_RTL_FILES)): $(CONTROL_PATCHED) ;

# benches of the RTL; $(1) sources, and the binary is $@
control_build = mkdir -p $(dir $@); \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module prstx_control_tb -j $(CONTROL_THREADS) \
  --Mdir $(dir $@) -o $(notdir $@) $(addprefix -v ,$(CONTROL_RTL_CELLS)) $(1) > $(dir $@)build.log 2>&1 \
  || { tail -30 $(dir $@)build.log; exit 1; }

CONTROL_PATCHED_BINARY = $(CONTROL_DIR)/patched/Vprstx_control_tb
CONTROL_RELEASE_BINARY = $(CONTROL_DIR)/release/Vprstx_control_tb

$(CONTROL_PATCHED_BINARY): $(addprefix $(CONTROL_RTL_DIR)/,$(CONTROL_RTL_FILES)) $(CONTROL_MODELS) $(CONTROL_BENCH)
	$(call control_build,$^)

$(CONTROL_RELEASE_BINARY): $(addprefix rtl/,$(CONTROL_RTL_FILES)) $(CONTROL_MODELS) $(CONTROL_BENCH)
	$(call control_build,$^)

# $(1) binary, $(2) test, $(3) log, $(4) plusargs; the log's .status gets the exit code and seconds
control_run = mkdir -p $(dir $(3)); start=$$(date +%s); \
  timeout $(CONTROL_TIMEOUT) $(1) +test=$(2) +verilator+error+limit+1000000 $(4) > $(3) 2>&1; \
  echo "$$? $$(( $$(date +%s) - start ))" > $(3).status

# every test on the patched RTL
control-tests: $(CONTROL_PATCHED_BINARY)
	@failed=0; \
	$(foreach test,$(CONTROL_TESTS),$(call control_run,$<,$(test),$(CONTROL_DIR)/patched/$(test).log); \
	  $(CONTROL_JUDGE) pass $(CONTROL_DIR)/patched/$(test).log $(test) || failed=1;) \
	exit $$failed

# every E test on release 1.4's RTL, where each must fail with its message, and the commit that must still load
control-tests-fail: $(CONTROL_RELEASE_BINARY)
	@failed=0; \
	$(foreach test,$(CONTROL_TESTS),$(call control_run,$<,$(test),$(CONTROL_DIR)/release/$(test).log); \
	  $(CONTROL_JUDGE) $(if $(filter $(test),$(CONTROL_FAULT_TESTS)),fail,pass) $(CONTROL_DIR)/release/$(test).log \
	  $(test) "$(control_message_$(test))" || failed=1;) \
	exit $$failed

# the same tests on a netlist of the top in the project's gate simulation (tools/sim_checks.mk), with the kit's
# cell models of every threshold flavour, and the lanes as RTL unless CONTROL_LANE_NETLIST names theirs;
# CONTROL_EXPECT=fail judges the E tests as control-tests-fail does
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
control-reset-length: $(CONTROL_PATCHED_BINARY)
	@$(call control_run,$<,reset_length,$(CONTROL_DIR)/patched/reset_length.log,+required_edges=14)
	@$(CONTROL_JUDGE) pass $(CONTROL_DIR)/patched/reset_length.log reset_length
	@grep "^rst_n low\|^FIGURE" $(CONTROL_DIR)/patched/reset_length.log
	@$(call control_run,$<,reset_length,$(CONTROL_DIR)/patched/reset_length_23.log,+required_edges=23)
	@$(CONTROL_JUDGE) fail $(CONTROL_DIR)/patched/reset_length_23.log reset_length "fewer than 23"

.PHONY: control-tests control-tests-fail control-tests-gates control-reset-length
