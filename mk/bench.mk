BENCH_MAKEFILE := $(lastword $(MAKEFILE_LIST))
comma := ,
BUILD ?= build
PYTHON ?= python3
BENCH_DIR ?= $(BUILD)/bench
BENCH_THREADS ?= 2
BENCH_PERIOD_NS ?= 0.941
BENCH_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_MODELS ?= $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES ?= tb/prstx_tb.sv tb/prstx_lane_clock_check.sv tests/checks/prstx_update_gate_check.sv
BENCH_CASES ?= $(sort $(wildcard tests/cases/*/*.mem))
BENCH_CELLS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

BENCH_RUNS ?= workload updates loop bursts sync apb reset_core reset_apb reset_min reset_random reset_handshake \
  reset_together reset_together_11
bench_arguments = $(if $(BENCH_ARGS_$(1)),$(BENCH_ARGS_$(1)),+test=$(1))
BENCH_ARGS_reset_random = +test=reset_random +verilator+rand+reset+2 +verilator+seed+5 +seed=5
BENCH_ARGS_reset_together = +test=reset_together +verilator+rand+reset+2 +verilator+seed+7 +seed=7
BENCH_ARGS_reset_together_11 = +test=reset_together +verilator+rand+reset+2 +verilator+seed+11 +seed=11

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

# a run passes only when its last line is BENCH PASS, nothing failed on the way, and the clock check of each of the
# four lanes and the update gate check reported no error
bench: $(BENCH_BINARY)
	@$(MAKE) --no-print-directory -f $(BENCH_MAKEFILE) BUILD=$(BUILD) -j $(BENCH_THREADS) $(BENCH_LOGS)
	@failed=0; total=0; for name in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/runs/$$name.log; read code milliseconds < $(BENCH_DIR)/runs/$$name.status; \
	  total=$$((total + milliseconds)); \
	  if [ "$$code" = 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log \
	    && [ "$$(grep -c "^- lane clock check .*, 0 errors$$" $$log)" = 4 ] \
	    && [ "$$(grep -c "^- update gate check .*, 0 errors$$" $$log)" = 1 ]; \
	  then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-16s %-5s %6d ms  %s\n' $$name $$verdict $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; echo "total $$total ms"; exit $$failed

cases:
	PYTHONPATH=model $(PYTHON) tests/gen_cases.py

# each exact check of the bench seen failing on a bad input: every predicted edge one later, neighbours that
# ignore a sync, and a copy of the RTL whose APB reset synchronizer keeps its first stage through presetn
BENCH_FAIL_DIR = $(BENCH_DIR)/fail
BENCH_FAIL_RTL_DIR = $(BENCH_FAIL_DIR)/apb_release/rtl
BENCH_FAIL_RTL = $(patsubst rtl/%,$(BENCH_FAIL_RTL_DIR)/%,$(BENCH_RTL)) $(BENCH_FAIL_RTL_DIR)/common/prstx_sync2_first_kept.sv
BENCH_FAIL_BINARY = $(BENCH_FAIL_DIR)/apb_release/obj/Vprstx_tb
BENCH_TAIL_RTL_DIR = $(BENCH_FAIL_DIR)/run_tail/rtl
BENCH_TAIL_RTL = $(patsubst rtl/%,$(BENCH_TAIL_RTL_DIR)/%,$(BENCH_RTL))
BENCH_TAIL_BINARY = $(BENCH_FAIL_DIR)/run_tail/obj/Vprstx_tb

# bench_must_fail: binary, plusargs, log name, text that the failure must print
bench_must_fail = mkdir -p $(BENCH_FAIL_DIR); \
  timeout 30 $(1) $(2) +error_print_limit=100000 +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_FAIL_DIR)/$(3).log 2>&1; \
  if grep -q "^BENCH PASS" $(BENCH_FAIL_DIR)/$(3).log || ! grep -q "$(4)" $(BENCH_FAIL_DIR)/$(3).log; \
  then echo "$(3): did not fail on its bad input"; exit 1; fi; \
  echo "$(3): fails as it must: $$(grep -m 1 "$(4)" $(BENCH_FAIL_DIR)/$(3).log)"

bench-fail: bench-fail-skew bench-fail-neighbour bench-fail-apb-release bench-fail-restart bench-fail-run-tail \
  bench-fail-lane-clocks bench-fail-update-gates bench-fail-update-fields bench-fail-side-by-side

bench-fail-skew: $(BENCH_BINARY)
	@$(call bench_must_fail,$(BENCH_BINARY),+test=reset_core +skew_edges=1,skew_reset_core,took its first beat on edge)
	@$(call bench_must_fail,$(BENCH_BINARY),+test=reset_core +skew_edges=1,skew_fetch,behind the configuration fetch completed)
	@$(call bench_must_fail,$(BENCH_BINARY),+test=reset_apb +skew_edges=1,skew_reset_apb,completed on pclk edge)
	@$(call bench_must_fail,$(BENCH_BINARY),+test=reset_together +skew_edges=1,skew_together_access,first access after both resets completed on pclk edge)
	@$(call bench_must_fail,$(BENCH_BINARY),+test=reset_together +skew_edges=1,skew_together_beats,took its first beat after both resets)
	@$(call bench_must_fail,$(BENCH_BINARY),+test=sync +skew_edges=1,skew_sync,before the fault differ)
	@$(call bench_must_fail,$(BENCH_BINARY),+test=sync +skew_edges=1,skew_sync_resume,took its first beat on edge s +)
	@$(call bench_must_fail,$(BENCH_BINARY),+test=sync +skew_edges=1,skew_sync_run_end,on the run's end + 266$(comma) running)

bench-fail-neighbour: $(BENCH_BINARY)
	@$(call bench_must_fail,$(BENCH_BINARY),+test=sync +neighbour_keeps_phase,neighbour_sync,clk_core cycles differ)

# restart cases built as if a fault let the lanes read one sample less
bench-fail-restart: $(BENCH_BINARY)
	@rm -rf $(BENCH_FAIL_DIR)/cases && mkdir -p $(BENCH_FAIL_DIR) && cp -r tests/cases $(BENCH_FAIL_DIR)/cases
	@PYTHONPATH=model $(PYTHON) tests/gen_cases.py --cases $(BENCH_FAIL_DIR)/cases --read-offset -1 \
	  sync_restart burst_restart > $(BENCH_FAIL_DIR)/cases.log
	@$(call bench_must_fail,$(BENCH_BINARY),+test=sync +cases=$(BENCH_FAIL_DIR)/cases,restart_read,case sync_restart cycle)

bench-fail-apb-release: $(BENCH_FAIL_BINARY)
	@$(call bench_must_fail,$(BENCH_FAIL_BINARY),+test=reset_apb,apb_release,completed on pclk edge)
	@$(call bench_must_fail,$(BENCH_FAIL_BINARY),+test=reset_together,apb_release_together,first access after both resets completed on pclk edge)

$(BENCH_FAIL_RTL_DIR)/%.sv: rtl/%.sv
	@mkdir -p $(dir $@)
	sed 's/prstx_sync2 u_reset_sync/prstx_sync2_first_kept u_reset_sync/' $< > $@

$(BENCH_FAIL_RTL_DIR)/common/prstx_sync2_first_kept.sv: rtl/common/prstx_sync2.sv
	@mkdir -p $(dir $@)
	sed -e 's/module prstx_sync2/module prstx_sync2_first_kept/' -e '/first_stage <= 1.b0;/d' $< > $@

# a copy of the RTL whose run tail lasts three clk_div4 cycles, so the block counts as running four edges longer
bench-fail-run-tail: $(BENCH_TAIL_BINARY)
	@$(call bench_must_fail,$(BENCH_TAIL_BINARY),+test=sync,run_tail,on the run's end + 266$(comma) stopped)

$(BENCH_TAIL_RTL_DIR)/%.sv: rtl/%.sv
	@mkdir -p $(dir $@)
	sed "s/tail_left <= TAIL_CYCLES;/tail_left <= 2'd3;/" $< > $@

# copies of the RTL with one fault in a lane's clock gating: the gates held open, a flush of half length, and no
# clk_div2 hold on a sync
BENCH_CLOCK_FAULTS = open_stuck flush_short div2_hold
bench_clock_file_open_stuck = rtl/lane/prstx_lane_clocks.sv
bench_clock_edit_open_stuck = -e "s/open <= open_next;/open <= 1'b1;/"
bench_clock_file_flush_short = rtl/lane/prstx_lane_control.sv
bench_clock_edit_flush_short = -e "s/<= FLUSH_CYCLES;/<= FLUSH_CYCLES \& 8'hfe;/" \
  -e "s/<= flush_count - 8'd1;/<= (flush_count - 8'd1) \& 8'hfe;/"
bench_clock_file_div2_hold = rtl/lane/prstx_lane_clocks.sv
bench_clock_edit_div2_hold = -e "s/sync_pulse \&\& div_count != 2'd3;/sync_pulse \&\& 1'b0;/"

bench_clock_binary = $(BENCH_FAIL_DIR)/clock_$(1)/obj/Vprstx_tb
bench_clock_rtl = $(BENCH_FAIL_DIR)/clock_$(1)/rtl

bench-fail-lane-clocks: $(foreach fault,$(BENCH_CLOCK_FAULTS),$(call bench_clock_binary,$(fault)))
	@$(call bench_must_fail,$(call bench_clock_binary,open_stuck),+test=workload,clock_open_stuck,stopped lane passed)
	@$(call bench_must_fail,$(call bench_clock_binary,flush_short),+test=workload,clock_flush_short,flushing lane blocked)
	@$(call bench_must_fail,$(call bench_clock_binary,div2_hold),+test=sync,clock_div2_hold,clk_div2 edges between its ends)

$(BENCH_FAIL_DIR)/clock_%/rtl/edited: $(BENCH_RTL)
	@test -n "$(bench_clock_file_$*)" || { echo "clock_$*: no such fault"; exit 1; }
	@rm -rf $(BENCH_FAIL_DIR)/clock_$* && mkdir -p $(BENCH_FAIL_DIR)/clock_$* && cp -r rtl $(BENCH_FAIL_DIR)/clock_$*/
	sed $(bench_clock_edit_$*) $(bench_clock_file_$*) > $(BENCH_FAIL_DIR)/clock_$*/$(bench_clock_file_$*)
	@! cmp -s $(bench_clock_file_$*) $(BENCH_FAIL_DIR)/clock_$*/$(bench_clock_file_$*) \
	  || { echo "clock_$*: the edit left $(bench_clock_file_$*) unchanged"; exit 1; }
	@touch $@

$(BENCH_FAIL_DIR)/clock_%/obj/Vprstx_tb: $(BENCH_FAIL_DIR)/clock_%/rtl/edited $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module prstx_tb \
	  -j $(BENCH_THREADS) --Mdir $(dir $@) -o Vprstx_tb $(addprefix -v ,$(BENCH_CELLS)) \
	  $(addprefix $(BENCH_FAIL_DIR)/clock_$*/,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_SOURCES) \
	  > $(dir $@)build.log 2>&1 \
	  || { tail -30 $(dir $@)build.log; exit 1; }

$(BENCH_FAIL_BINARY): $(BENCH_FAIL_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
$(BENCH_TAIL_BINARY): $(BENCH_TAIL_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
$(BENCH_FAIL_BINARY) $(BENCH_TAIL_BINARY):
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module prstx_tb \
	  -j $(BENCH_THREADS) --Mdir $(dir $@) -o Vprstx_tb $(addprefix -v ,$(BENCH_CELLS)) $^ \
	  > $(dir $@)build.log 2>&1 \
	  || { tail -30 $(dir $@)build.log; exit 1; }

# copies of the RTL with one fault at the update gates or their loads
bench_fields_enable = \.enable      (commit_load || loop_load || reset),
bench_copy_enable = \.enable      (update_load || reset_top),
bench_clock_file_copy_reset_only = rtl/top/prstx.sv
bench_clock_edit_copy_reset_only = -e "s/$(bench_copy_enable)/.enable      (reset_top),/"
bench_clock_file_copy_open = rtl/top/prstx.sv
bench_clock_edit_copy_open = -e "s/$(bench_copy_enable)/.enable      (1'b1),/"
bench_clock_file_copy_no_scan = rtl/top/prstx.sv
bench_clock_edit_copy_no_scan = -e "s/\.test_enable (scan_en),/.test_enable (1'b0),/"
bench_clock_file_scan_mode = rtl/top/prstx.sv
bench_clock_edit_scan_mode = -e "s/\.scan_en             (scan_en),/.scan_en             (scan_mode),/" \
  -e "s/\.test_enable (scan_en),/.test_enable (scan_mode),/"
bench_clock_file_strobe_lost = rtl/top/prstx.sv
bench_clock_edit_strobe_lost = -e "s/upd_strobe <= {4{update_load}};/upd_strobe <= '0;/"
bench_clock_file_fields_count_one = rtl/top/prstx_update_register.sv
bench_clock_edit_fields_count_one = -e "s/$(bench_fields_enable)/.enable      (div_count == 2'd1 || reset),/"
bench_clock_file_fields_first_cycle = rtl/top/prstx_update_register.sv
bench_clock_edit_fields_first_cycle = -e "s/$(bench_fields_enable)/.enable      (first_core_cycle || reset),/"
bench_clock_file_fields_no_reset = rtl/top/prstx_update_register.sv
bench_clock_edit_fields_no_reset = -e "s/$(bench_fields_enable)/.enable      (commit_load || loop_load),/"
bench_clock_file_fields_no_loop = rtl/top/prstx_update_register.sv
bench_clock_edit_fields_no_loop = -e "s/$(bench_fields_enable)/.enable      (commit_load || reset),/"
bench_clock_file_loop_late = rtl/top/prstx_update_register.sv
bench_clock_edit_loop_late = -e "s/always_ff @(posedge clk_fields)/always_ff @(posedge clk)/" \
  -e "s/assign loop_hit = loop_load \&\& (update_carrier == lane);/assign loop_hit = update_request \&\& div_count == 2'd1 \&\& (update_carrier == lane);/"

# the locked bench with the update gate check: the copies' gate open in reset alone or always, the fields' gate
# open on div_count 1, on every first clk_core cycle of clk_div4 as before release 1.3, or closed in reset, the lane
# strobe lost, and the fields on the free clock with their loop load one cycle late behind a correct gate
BENCH_GATE_FAULTS = copy_reset_only copy_open fields_count_one fields_first_cycle fields_no_reset strobe_lost loop_late

bench-fail-update-gates: $(foreach fault,$(BENCH_GATE_FAULTS),$(call bench_clock_binary,$(fault)))
	@$(call bench_must_fail,$(call bench_clock_binary,copy_reset_only),+test=updates,gate_copy_reset_only,missed the update register's fields)
	@$(call bench_must_fail,$(call bench_clock_binary,copy_open),+test=updates,gate_copy_open,copy gate passed an edge that ends a cycle with update_load 0)
	@$(call bench_must_fail,$(call bench_clock_binary,fields_count_one),+test=updates,gate_fields_count_one,fields gate passed an edge that ends a cycle with commit_load 0)
	@$(call bench_must_fail,$(call bench_clock_binary,fields_first_cycle),+test=updates,gate_fields_first_cycle,fields gate passed an edge that ends a cycle with commit_load 0$(comma) loop_load 0$(comma) reset_top 0)
	@$(call bench_must_fail,$(call bench_clock_binary,fields_no_reset),+test=updates,gate_fields_no_reset,fields gate blocked an edge that ends a cycle with commit_load 0$(comma) loop_load 0$(comma) reset_top 1)
	@$(call bench_must_fail,$(call bench_clock_binary,strobe_lost),+test=updates,gate_strobe_lost,changed on an edge that left upd_strobe low)
	@$(call bench_must_fail,$(call bench_clock_binary,loop_late),+test=loop,gate_loop_late,update fields changed on an edge without a commit)

# copies of the update register whose fields' gate is open in reset alone, on div_count 1, on every edge or on
# every first clk_core cycle of clk_div4, closed in reset or for the loop, or blind to scan_en, each run in its
# unit bench
BENCH_FIELDS_FAULTS = reset_only count_one always_open first_cycle no_reset no_loop no_scan
BENCH_FIELDS_CASE = $(BENCH_FAIL_DIR)/fields_case
bench_fields_edit_reset_only = s/$(bench_fields_enable)/.enable      (reset),/
bench_fields_edit_count_one = s/$(bench_fields_enable)/.enable      (div_count == 2'd1 || reset),/
bench_fields_edit_always_open = s/$(bench_fields_enable)/.enable      (1'b1),/
bench_fields_edit_first_cycle = s/$(bench_fields_enable)/.enable      (first_core_cycle || reset),/
bench_fields_edit_no_reset = s/$(bench_fields_enable)/.enable      (commit_load || loop_load),/
bench_fields_edit_no_loop = s/$(bench_fields_enable)/.enable      (commit_load || reset),/
bench_fields_edit_no_scan = s/\.test_enable (scan_en),/.test_enable (1'b0),/
bench_fields_binary = $(BENCH_FAIL_DIR)/fields_$(1)/update_tb/Vupdate_register_tb
bench_fields_closed = ends a cycle with commit_load 0$(comma) loop_load 0

bench-fail-update-fields: $(BENCH_FIELDS_CASE)/stim.mem \
  $(foreach fault,$(BENCH_FIELDS_FAULTS),$(call bench_fields_binary,$(fault)))
	@$(call bench_must_fail,$(call bench_fields_binary,reset_only),+dir=$(BENCH_FIELDS_CASE),fields_reset_only,a field load without a gated edge)
	@$(call bench_must_fail,$(call bench_fields_binary,count_one),+dir=$(BENCH_FIELDS_CASE),fields_count_one,passed an edge that $(bench_fields_closed)$(comma) reset 0$(comma) div_count 1)
	@$(call bench_must_fail,$(call bench_fields_binary,always_open),+dir=$(BENCH_FIELDS_CASE),fields_always_open,passed an edge that $(bench_fields_closed)$(comma) reset 0$(comma) div_count [123])
	@$(call bench_must_fail,$(call bench_fields_binary,first_cycle),+dir=$(BENCH_FIELDS_CASE),fields_first_cycle,passed an edge that $(bench_fields_closed)$(comma) reset 0$(comma) div_count 0)
	@$(call bench_must_fail,$(call bench_fields_binary,no_reset),+dir=$(BENCH_FIELDS_CASE),fields_no_reset,blocked an edge that $(bench_fields_closed)$(comma) reset 1)
	@$(call bench_must_fail,$(call bench_fields_binary,no_loop),+dir=$(BENCH_FIELDS_CASE),fields_no_loop,a field load without a gated edge)
	@$(call bench_must_fail,$(call bench_fields_binary,no_scan),+dir=$(BENCH_FIELDS_CASE),fields_no_scan,fields gate blocked an edge with scan_en 1)

$(BENCH_FIELDS_CASE)/stim.mem: tests/unit/top/update_cases.py
	@mkdir -p $(BENCH_FIELDS_CASE)
	$(PYTHON) tests/unit/top/update_cases.py meet $(BENCH_FIELDS_CASE) > $(BENCH_FIELDS_CASE)/case.log

$(BENCH_FAIL_DIR)/fields_%/update_tb/Vupdate_register_tb: rtl/top/prstx_update_register.sv rtl/common/prstx_clock_gate.sv \
  tests/unit/top/update_register_tb.sv
	@test -n "$(bench_fields_edit_$*)" || { echo "fields_$*: no such fault"; exit 1; }
	@rm -rf $(BENCH_FAIL_DIR)/fields_$* && mkdir -p $(BENCH_FAIL_DIR)/fields_$*
	sed -e "$(bench_fields_edit_$*)" $< > $(BENCH_FAIL_DIR)/fields_$*/prstx_update_register.sv
	@! cmp -s $< $(BENCH_FAIL_DIR)/fields_$*/prstx_update_register.sv \
	  || { echo "fields_$*: the edit left $< unchanged"; exit 1; }
	@$(MAKE) --no-print-directory -C tests/unit/top BUILD=$(abspath $(BENCH_FAIL_DIR)/fields_$*) \
	  UPDATE_REGISTER=$(abspath $(BENCH_FAIL_DIR)/fields_$*/prstx_update_register.sv) update-binary \
	  > $(BENCH_FAIL_DIR)/fields_$*/build.log 2>&1 \
	  || { tail -30 $(BENCH_FAIL_DIR)/fields_$*/build.log; exit 1; }

# the side-by-side test with a faulty copy as the gated section and the RTL as the ungated one: value faults show
# as differences, and gate faults that keep every load show only in its update gate check
side_must_fail = mkdir -p $(BENCH_FAIL_DIR); \
  RTL_DIR=$(abspath $(call bench_clock_rtl,$(1))) REFERENCE_RTL_DIR=$(CURDIR)/rtl \
  BUILD_DIR=$(abspath $(BENCH_FAIL_DIR)/side_$(1)) timeout 300 bash tests/unit/side_by_side/run.sh 1 \
  > $(BENCH_FAIL_DIR)/side_$(1).log 2>&1; \
  if grep -q "^seed [0-9]*: BENCH PASS" $(BENCH_FAIL_DIR)/side_$(1).log || ! grep -q "$(2)" $(BENCH_FAIL_DIR)/side_$(1).log; \
  then echo "side_$(1): did not fail on its bad input"; exit 1; fi; \
  echo "side_$(1): fails as it must: $$(grep -m 1 "$(2)" $(BENCH_FAIL_DIR)/side_$(1).log)"

BENCH_SIDE_FAULTS = fields_no_reset fields_no_loop copy_reset_only scan_mode copy_no_scan

bench-fail-side-by-side: $(foreach fault,$(BENCH_SIDE_FAULTS),$(call bench_clock_rtl,$(fault))/edited)
	@$(call side_must_fail,fields_no_reset,gated and ungated update fields differ)
	@$(call side_must_fail,fields_no_loop,gated and ungated update fields differ)
	@$(call side_must_fail,copy_reset_only,gated and ungated lane update outputs differ)
	@$(call side_must_fail,scan_mode,passed an edge that $(bench_fields_closed)$(comma) reset_top 0$(comma) scan_mode 1$(comma) scan_en 0)
	@$(call side_must_fail,copy_no_scan,copy gate blocked an edge that ends a cycle with update_load 0$(comma) reset_top 0$(comma) scan_mode 1$(comma) scan_en 1)

.PHONY: bench bench-build bench-force cases bench-fail bench-fail-skew bench-fail-neighbour bench-fail-apb-release \
  bench-fail-restart bench-fail-run-tail bench-fail-lane-clocks bench-fail-update-gates bench-fail-update-fields \
  bench-fail-side-by-side
.PRECIOUS: $(BENCH_FAIL_DIR)/clock_%/rtl/edited
bench-build: $(BENCH_BINARY)
bench-force:
