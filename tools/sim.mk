SIM_MAKEFILE := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
SIM_DIR ?= $(BUILD)/bench/sim
SIM_PERIOD_NS ?= 0.941
SIM_SEED ?= 5
SIM_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS ?= $(sort $(wildcard tb/models/*.sv))
SIM_SOURCES ?= tb/prstx_tb.sv tb/prstx_lane_clock_check.sv tests/checks/prstx_update_gate_check.sv
SIM_CELLS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
SIM_RUNS ?= workload updates loop bursts sync apb reset_core reset_apb reset_min reset_random reset_handshake \
  reset_together reset_together_11

# the random start state comes from the simulator's own two-state option, on the design alone
sim_random = --two-state=random:$(1) --two-state-module prstx +seed=$(1)
SIM_ARGS_reset_random = +test=reset_random $(call sim_random,$(SIM_SEED))
SIM_ARGS_reset_together = +test=reset_together $(call sim_random,7)
SIM_ARGS_reset_together_11 = +test=reset_together $(call sim_random,11)
sim_arguments = $(if $(SIM_ARGS_$(1)),$(SIM_ARGS_$(1)),+test=$(1))

$(SIM_DIR)/files.f: $(SIM_RTL) $(SIM_MODELS) $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)
	@{ printf -- '-v %s\n' $(SIM_CELLS); printf '%s\n' $(abspath $^); } > $@

$(SIM_DIR)/runs/%.log: $(SIM_DIR)/files.f sim-force
	@mkdir -p $(SIM_DIR)/runs
	-poppy sim -f $(SIM_DIR)/files.f --top prstx_tb --seed $(SIM_SEED) --cache $(SIM_DIR)/cache \
	  $(call sim_arguments,$*) +period_ns=$(SIM_PERIOD_NS) > $@ 2> $(@:.log=.err)

sim-bench: $(SIM_DIR)/files.f
	@$(MAKE) --no-print-directory -f $(SIM_MAKEFILE) BUILD=$(BUILD) -j 2 $(foreach run,$(SIM_RUNS),$(SIM_DIR)/runs/$(run).log)
	@failed=0; for name in $(SIM_RUNS); do log=$(SIM_DIR)/runs/$$name.log; \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
	    && [ "$$(grep -c "^- lane clock check .*, 0 errors$$" $$log)" = 4 ] \
	    && [ "$$(grep -c "^- update gate check .*, 0 errors$$" $$log)" = 1 ]; \
	  then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-16s %s\n' $$name $$verdict; done; exit $$failed

.PHONY: sim-bench sim-force
sim-force:
