BENCH_MAKEFILE := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
PYTHON ?= python3
BENCH_DIR ?= $(BUILD)/bench
BENCH_THREADS ?= 2
BENCH_PERIOD_NS ?= 0.941
BENCH_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_MODELS ?= $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES ?= tb/prstx_tb.sv
BENCH_CASES ?= $(sort $(wildcard tests/cases/*/*.mem))
BENCH_CELLS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

BENCH_RUNS ?= workload updates loop bursts sync apb reset_core reset_apb reset_min reset_random reset_handshake
bench_arguments = $(if $(BENCH_ARGS_$(1)),$(BENCH_ARGS_$(1)),+test=$(1))
BENCH_ARGS_reset_random = +test=reset_random +verilator+rand+reset+2 +verilator+seed+5 +seed=5

BENCH_BINARY = $(BENCH_DIR)/obj/Vprstx_tb
BENCH_LOGS = $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/runs/$(run).log)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module prstx_tb \
	  -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj -o Vprstx_tb $(addprefix -v ,$(BENCH_CELLS)) $^ \
	  > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# every run is kept going; the summary below decides
$(BENCH_DIR)/runs/%.log: $(BENCH_BINARY) $(BENCH_CASES) bench-force
	@mkdir -p $(BENCH_DIR)/runs
	@start=$$(date +%s%N); \
	timeout 30 $(BENCH_BINARY) $(call bench_arguments,$*) +period_ns=$(BENCH_PERIOD_NS) > $@ 2>&1; \
	echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(BENCH_DIR)/runs/$*.status

# a run passes only when its last line is BENCH PASS and nothing failed on the way
bench: $(BENCH_BINARY)
	@$(MAKE) --no-print-directory -f $(BENCH_MAKEFILE) BUILD=$(BUILD) -j $(BENCH_THREADS) $(BENCH_LOGS)
	@failed=0; total=0; for name in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/runs/$$name.log; read code milliseconds < $(BENCH_DIR)/runs/$$name.status; \
	  total=$$((total + milliseconds)); \
	  if [ "$$code" = 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; \
	  then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-16s %-5s %6d ms  %s\n' $$name $$verdict $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; echo "total $$total ms"; exit $$failed

cases:
	PYTHONPATH=model $(PYTHON) tests/gen_cases.py

.PHONY: bench bench-build bench-force cases
bench-build: $(BENCH_BINARY)
bench-force:
