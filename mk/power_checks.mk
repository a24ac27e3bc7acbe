BUILD ?= build
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
POWER_DIR ?= $(BUILD)/power_checks
POWER_THREADS ?= 4
POWER_SIM_THREADS ?= 2

# inputs from the sign-off runs
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/prstx
POWER_LANE_SIGNOFF ?= $(BUILD)/signoff/prstx_lane
POWER_TOP_NETLIST ?= $(POWER_TOP_SIGNOFF)/layout/final.v
POWER_TOP_SPEF ?= $(POWER_TOP_SIGNOFF)/parasitics/SS.spef
POWER_TOP_DEF ?= $(POWER_TOP_SIGNOFF)/layout/final.def
POWER_TOP_REPORT ?= $(POWER_TOP_SIGNOFF)/report.json
POWER_LANE_NETLIST ?= $(POWER_LANE_SIGNOFF)/layout/final.v
POWER_LANE_SPEF ?= $(POWER_LANE_SIGNOFF)/parasitics/SS.spef
POWER_LANE_DEF ?= $(POWER_LANE_SIGNOFF)/layout/final.def
POWER_LANE_REPORT ?= $(POWER_LANE_SIGNOFF)/report.json
POWER_LANE_VIEWS ?= $(BUILD)/prstx_lane/views

POWER_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
POWER_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(POWER_LANE_VIEWS)/prstx_lane.lef

check-power: check-idle-power check-slvt check-utilization check-ir-sum

# idle power
IDLE_RUN ?= chip
IDLE_LEVELS ?= prstx prstx_lane
IDLE_DIR = $(POWER_DIR)/idle_$(IDLE_RUN)
IDLE_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

# top as RTL when only the lanes are measured
idle_netlists = $(if $(filter prstx,$(IDLE_LEVELS)),$(POWER_TOP_NETLIST)) $(POWER_LANE_NETLIST)
idle_rtl = $(if $(filter prstx,$(IDLE_LEVELS)),,$(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)))
IDLE_SOURCES = $(sort $(wildcard tb/models/*.sv)) $(idle_rtl) $(IDLE_DIR)/netlists.v tb/prstx_tb.sv

# only ports are traced, because the timer reads activity at cell pins alone and the internal signals of
# the cell models made the build far slower
idle_ports_only = sed -E 's@^(\s*)((wire|reg)\b.*)$$@\1/*verilator tracing_off*/ \2 /*verilator tracing_on*/@'

# the kit models only its regular threshold cells, and the others are copies of them
$(IDLE_DIR)/cells.v: $(IDLE_CELLS)
	@mkdir -p $(IDLE_DIR)
	for vt in R L SL; do sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R /\1$$vt /" $^ | $(idle_ports_only); done > $@

$(IDLE_DIR)/netlists.v: $(idle_netlists)
	@mkdir -p $(IDLE_DIR)
	cat $^ | $(idle_ports_only) > $@

$(IDLE_DIR)/obj/bench: $(IDLE_SOURCES) $(IDLE_DIR)/cells.v scripts/idle_power.cpp
	verilator --cc --exe --build --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
	  -j $(POWER_SIM_THREADS) --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --top-module prstx_tb --Mdir $(IDLE_DIR)/obj -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -v $(IDLE_DIR)/cells.v $(abspath scripts/idle_power.cpp) $(IDLE_SOURCES) \
	  > $(IDLE_DIR)/build.log 2>&1 || { tail -30 $(IDLE_DIR)/build.log; exit 1; }

# windows from a first run, traced in a second
$(IDLE_DIR)/times.log: $(IDLE_DIR)/obj/bench
	$(IDLE_DIR)/obj/bench +test=workload +period_ns=0.941 +verilator+seed+1 +verilator+rand+reset+2 \
	  > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(IDLE_DIR)/run.log: $(IDLE_DIR)/times.log
	windows="$$($(PYTHON) scripts/idle_power.py plusargs $< $(IDLE_DIR))" || { echo "$$windows"; exit 1; }; \
	$(IDLE_DIR)/obj/bench +test=workload +period_ns=0.941 +verilator+seed+1 +verilator+rand+reset+2 \
	  $$windows > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

$(IDLE_DIR)/idle.saif: $(IDLE_DIR)/run.log
	$(PYTHON) scripts/idle_power.py windows $(IDLE_DIR)/times.log $< $(IDLE_DIR)

idle_prstx_NETLIST = $(POWER_TOP_NETLIST)
idle_prstx_SPEF = $(POWER_TOP_SPEF)
idle_prstx_MACROS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(POWER_LANE_VIEWS)/prstx_lane_SS.lib
idle_prstx_SCOPES = prstx
idle_prstx_lane_NETLIST = $(POWER_LANE_NETLIST)
idle_prstx_lane_SPEF = $(POWER_LANE_SPEF)
idle_prstx_lane_MACROS =
idle_prstx_lane_SCOPES = u_lane0 u_lane1 u_lane2 u_lane3

$(IDLE_DIR)/power_prstx.tsv: $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF)
$(IDLE_DIR)/power_prstx_lane.tsv: $(POWER_LANE_NETLIST) $(POWER_LANE_SPEF)
$(IDLE_DIR)/power_%.tsv: $(IDLE_DIR)/idle.saif
	LEVEL=$* NETLIST=$(idle_$*_NETLIST) SPEF=$(idle_$*_SPEF) MACRO_LIBS="$(idle_$*_MACROS)" \
	  SCOPES="$(idle_$*_SCOPES)" SAIF_DIR=$(IDLE_DIR) OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -threads $(POWER_THREADS) -no_splash -exit scripts/idle_power.tcl > $(IDLE_DIR)/power_$*.log 2>&1 \
	  || { tail -20 $(IDLE_DIR)/power_$*.log; exit 1; }
	@grep "pins annotated" $(IDLE_DIR)/power_$*.log

check-idle-power: $(foreach level,$(IDLE_LEVELS),$(IDLE_DIR)/power_$(level).tsv)
	$(PYTHON) scripts/idle_power.py ratio $(IDLE_DIR) $(IDLE_LEVELS) --out $(IDLE_DIR)/idle_power.md \
	  $(if $(IDLE_BELOW_PCT),--below $(IDLE_BELOW_PCT))

# the top's idle and full-load power by branch, unit and class, from the idle check's activity
POWER_BREAKDOWN_DIR = $(POWER_DIR)/breakdown
power-breakdown: $(IDLE_DIR)/idle.saif $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF)
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	LEVEL=prstx PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(POWER_TOP_NETLIST) SPEF=$(POWER_TOP_SPEF) MACRO_LIBS="$(idle_prstx_MACROS)" \
	  SAIF_DIR=$(IDLE_DIR) SYNTH_NETLIST=$(BUILD)/prstx/synth/prstx.v FLOW_DIR=flow LANE_VIEWS_DIR=$(POWER_LANE_VIEWS) \
	  OUT_DIR=$(POWER_BREAKDOWN_DIR) sta -threads $(POWER_THREADS) -no_splash -exit scripts/top_power_groups.tcl \
	  > $(POWER_BREAKDOWN_DIR)/top.log 2>&1 || { tail -20 $(POWER_BREAKDOWN_DIR)/top.log; exit 1; }
	LEVEL=prstx_lane PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(POWER_LANE_NETLIST) SPEF=$(POWER_LANE_SPEF) MACRO_LIBS= \
	  SCOPES="$(idle_prstx_lane_SCOPES)" SAIF_DIR=$(IDLE_DIR) OUT_DIR=$(POWER_BREAKDOWN_DIR) \
	  sta -threads $(POWER_THREADS) -no_splash -exit scripts/lane_power_cells.tcl \
	  > $(POWER_BREAKDOWN_DIR)/lane.log 2>&1 || { tail -20 $(POWER_BREAKDOWN_DIR)/lane.log; exit 1; }
	$(PYTHON) scripts/top_power_tables.py $(POWER_BREAKDOWN_DIR) $(IDLE_DIR) > $(POWER_BREAKDOWN_DIR)/tables.rst
	@cat $(POWER_BREAKDOWN_DIR)/tables.rst

# SLVT share
check-slvt: $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST)
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/cell_figures.py slvt prstx:$(POWER_TOP_NETLIST):1 prstx_lane:$(POWER_LANE_NETLIST):4 \
	  > $(POWER_DIR)/slvt.md; status=$$?; cat $(POWER_DIR)/slvt.md; exit $$status

# utilization
check-utilization: $(POWER_TOP_DEF) $(POWER_LANE_DEF)
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/cell_figures.py utilization prstx_lane:$(POWER_LANE_DEF) prstx:$(POWER_TOP_DEF) \
	  --lef $(POWER_CELL_LEFS) $(POWER_MACRO_LEFS) > $(POWER_DIR)/utilization.md; status=$$?; cat $(POWER_DIR)/utilization.md; exit $$status

# added static drop
check-ir-sum:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/ir_sum.py $(POWER_LANE_REPORT) $(POWER_TOP_REPORT) --top-ir $(POWER_TOP_SIGNOFF)/ir \
	  > $(POWER_DIR)/ir_sum.md; \
	  status=$$?; cat $(POWER_DIR)/ir_sum.md; exit $$status

# bad inputs, each expected to fail
POWER_FIXTURES = tests/checks/power
power_expect_failure = if $(2) > $(POWER_DIR)/fail_$(1).log 2>&1; then echo "$(1): a bad input passed"; exit 1; fi; \
  grep -q "^FAIL" $(POWER_DIR)/fail_$(1).log || { echo "$(1): failed without a verdict"; tail -5 $(POWER_DIR)/fail_$(1).log; exit 1; }; \
  grep -m1 "^FAIL" $(POWER_DIR)/fail_$(1).log | sed "s/^/$(1): /"

check-power-fail:
	@mkdir -p $(POWER_DIR)
	@$(call power_expect_failure,slvt_share,$(PYTHON) scripts/cell_figures.py slvt prstx:$(POWER_FIXTURES)/slvt_share.v:1)
	@$(call power_expect_failure,slvt_missing,$(PYTHON) scripts/cell_figures.py slvt prstx:$(POWER_FIXTURES)/absent.v:1)
	@$(call power_expect_failure,utilization_master,$(PYTHON) scripts/cell_figures.py utilization \
	  prstx_lane:$(POWER_FIXTURES)/unknown_master.def --lef $(POWER_CELL_LEFS))
	@$(call power_expect_failure,ir_rail,$(PYTHON) scripts/ir_sum.py $(POWER_FIXTURES)/ir_no_vss.json $(POWER_FIXTURES)/ir_high.json)
	@$(call power_expect_failure,ir_sum,$(PYTHON) scripts/ir_sum.py $(POWER_FIXTURES)/ir_lane.json $(POWER_FIXTURES)/ir_high.json)
	@$(call power_expect_failure,idle_ratio,$(PYTHON) scripts/idle_power.py ratio $(POWER_FIXTURES)/idle_ratio prstx_lane)
	@$(call power_expect_failure,idle_target,$(PYTHON) scripts/idle_power.py ratio $(POWER_FIXTURES)/idle_target prstx_lane)
	@$(call power_expect_failure,idle_activity,$(PYTHON) scripts/idle_power.py ratio $(POWER_FIXTURES)/idle_activity prstx_lane)
	@$(call power_expect_failure,idle_windows,$(PYTHON) scripts/idle_power.py windows $(POWER_FIXTURES)/workload.log \
	  $(POWER_FIXTURES)/workload_shifted.log $(POWER_DIR)/fail_windows)
	@echo "check-power-fail: every bad input failed"

.PHONY: power-breakdown check-power check-idle-power check-slvt check-utilization check-ir-sum check-power-fail
