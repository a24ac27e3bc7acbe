ECO_TESTS_DIR = $(BUILD)/eco_tests
ECO_CHECK = tests/checks/eco/prstx_update_gate_check.sv
ECO_BENCH_SOURCES = tb/prstx_tb.sv tb/prstx_lane_clock_check.sv $(ECO_CHECK)
ECO_BENCH_DIR = $(ECO_TESTS_DIR)/bench
ECO_SIM_DIR = $(ECO_BENCH_DIR)/sim
ECO_FAIL_DIR = $(ECO_TESTS_DIR)/fail

# the locked bench as make bench runs it, on the patched RTL and with the ECO's update gate check
eco_bench_make = $(MAKE) --no-print-directory -f $(BENCH_MAKEFILE) BUILD=$(BUILD) BENCH_SOURCES="$(ECO_BENCH_SOURCES)"

eco-bench: $(ECO_RTL_DIR)/patched
	@$(eco_bench_make) BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RTL="$(ECO_TOP_RTL)" bench

# the locked bench-fail entries that run on the bench's own binary, built from the patched RTL; the others edit
# files that the patch leaves alone, or the release's update gates, which eco-bench-fail covers
eco-bench-fail-locked: $(ECO_RTL_DIR)/patched
	@$(eco_bench_make) BENCH_DIR=$(ECO_TESTS_DIR)/bench_fail_locked BENCH_RTL="$(ECO_TOP_RTL)" \
	  bench-fail-skew bench-fail-neighbour bench-fail-restart

eco-sim-bench: $(ECO_RTL_DIR)/patched
	@$(MAKE) --no-print-directory -f $(SIM_MAKEFILE) BUILD=$(BUILD) SIM_DIR=$(ECO_SIM_DIR) SIM_RTL="$(ECO_TOP_RTL)" \
	  SIM_SOURCES="$(ECO_BENCH_SOURCES)" sim-bench

# unit bench of the update register and the side-by-side test of the gated and ungated update section
eco-unit: eco-unit-update eco-side-by-side

eco-unit-update: $(ECO_RTL_DIR)/patched
	@mkdir -p $(ECO_TESTS_DIR)
	@$(MAKE) --no-print-directory -C tests/unit/top_eco BUILD=$(abspath $(ECO_TESTS_DIR)/unit) \
	  ECO_RTL=$(abspath $(ECO_RTL_DIR)) update > $(abspath $(ECO_TESTS_DIR))/unit.log 2>&1 \
	  || { tail -20 $(ECO_TESTS_DIR)/unit.log; exit 1; }
	@grep "^BENCH" $(ECO_TESTS_DIR)/unit.log

eco-side-by-side: $(ECO_RTL_DIR)/patched
	RTL_DIR=$(abspath $(ECO_RTL_DIR)) REFERENCE_RTL_DIR=$(abspath $(ECO_RTL_DIR)) \
	  BUILD_DIR=$(abspath $(ECO_TESTS_DIR)/side_by_side) bash tests/unit/side_by_side/run.sh 1 2 3

# faulty copies of the patched RTL, one edit each
eco_fields_file = top/prstx_update_register.sv
eco_fields_enable = \.enable      (commit_load || loop_load || reset),
eco_fault_file_old_enable = $(eco_fields_file)
eco_fault_edit_old_enable = -e "s/$(eco_fields_enable)/.enable      (first_core_cycle || reset),/"
eco_fault_file_no_reset = $(eco_fields_file)
eco_fault_edit_no_reset = -e "s/$(eco_fields_enable)/.enable      (commit_load || loop_load),/"
eco_fault_file_always_open = $(eco_fields_file)
eco_fault_edit_always_open = -e "s/$(eco_fields_enable)/.enable      (1'b1),/"
eco_fault_file_no_loop = $(eco_fields_file)
eco_fault_edit_no_loop = -e "s/$(eco_fields_enable)/.enable      (commit_load || reset),/"
eco_fault_file_no_scan = $(eco_fields_file)
eco_fault_edit_no_scan = -e "s/\.test_enable (scan_en),/.test_enable (1'b0),/"
eco_fault_file_copy_reset_only = top/prstx.sv
eco_fault_edit_copy_reset_only = -e "s/\.enable      (update_load || reset_top),/.enable      (reset_top),/"
eco_fault_file_copy_open = top/prstx.sv
eco_fault_edit_copy_open = -e "s/\.enable      (update_load || reset_top),/.enable      (1'b1),/"
eco_fault_file_copy_no_scan = top/prstx.sv
eco_fault_edit_copy_no_scan = -e "s/\.test_enable (scan_en),/.test_enable (1'b0),/"
eco_fault_file_scan_mode = top/prstx.sv
eco_fault_edit_scan_mode = -e "s/\.scan_en             (scan_en),/.scan_en             (scan_mode),/" \
  -e "s/\.test_enable (scan_en),/.test_enable (scan_mode),/"

eco_fault_rtl = $(ECO_FAIL_DIR)/$(1)/rtl

$(ECO_FAIL_DIR)/%/rtl/edited: $(ECO_RTL_DIR)/patched
	@rm -rf $(ECO_FAIL_DIR)/$* && mkdir -p $(ECO_FAIL_DIR)/$*/rtl
	@cp -r $(ECO_RTL_DIR)/common $(ECO_RTL_DIR)/lane $(ECO_RTL_DIR)/top $(ECO_FAIL_DIR)/$*/rtl/
	sed $(eco_fault_edit_$*) $(ECO_RTL_DIR)/$(eco_fault_file_$*) > $(ECO_FAIL_DIR)/$*/rtl/$(eco_fault_file_$*)
	@! cmp -s $(ECO_RTL_DIR)/$(eco_fault_file_$*) $(ECO_FAIL_DIR)/$*/rtl/$(eco_fault_file_$*) \
	  || { echo "$*: the edit left $(eco_fault_file_$*) unchanged"; exit 1; }
	@touch $@

# eco_must_fail: command, log, text that the failure must print
eco_must_fail = mkdir -p $(ECO_FAIL_DIR); \
  timeout 60 $(1) > $(ECO_FAIL_DIR)/$(2).log 2>&1; \
  if grep -q "^BENCH PASS\|^seed [0-9]*: BENCH PASS" $(ECO_FAIL_DIR)/$(2).log || ! grep -q "$(3)" $(ECO_FAIL_DIR)/$(2).log; \
  then echo "$(2): did not fail on its bad input"; exit 1; fi; \
  echo "$(2): fails as it must: $$(grep -m 1 "$(3)" $(ECO_FAIL_DIR)/$(2).log)"

eco-bench-fail: eco-bench-fail-gates eco-bench-fail-fields eco-bench-fail-side-by-side

# the locked bench with the ECO's gate check, on faulty copies
ECO_GATE_FAULTS = old_enable no_reset copy_reset_only copy_open
eco_bench_binary = $(ECO_FAIL_DIR)/$(1)/bench/obj/Vprstx_tb

$(ECO_FAIL_DIR)/%/bench/obj/Vprstx_tb: $(ECO_FAIL_DIR)/%/rtl/edited $(ECO_BENCH_SOURCES)
	@$(eco_bench_make) BENCH_DIR=$(ECO_FAIL_DIR)/$*/bench \
	  BENCH_RTL="$(patsubst $(ECO_RTL_DIR)/%,$(ECO_FAIL_DIR)/$*/rtl/%,$(ECO_TOP_RTL))" bench-build

eco_bench_run = $(call eco_bench_binary,$(1)) +test=updates +error_print_limit=100000 +period_ns=$(BENCH_PERIOD_NS)

eco-bench-fail-gates: $(foreach fault,$(ECO_GATE_FAULTS),$(call eco_bench_binary,$(fault)))
	@$(call eco_must_fail,$(call eco_bench_run,old_enable),bench_old_enable,fields gate passed an edge that ends a cycle with commit_load 0$(comma) loop_load 0$(comma) reset_top 0)
	@$(call eco_must_fail,$(call eco_bench_run,no_reset),bench_no_reset,fields gate blocked an edge that ends a cycle with commit_load 0$(comma) loop_load 0$(comma) reset_top 1)
	@$(call eco_must_fail,$(call eco_bench_run,copy_reset_only),bench_copy_reset_only,missed the update register's fields)
	@$(call eco_must_fail,$(call eco_bench_run,copy_open),bench_copy_open,copy gate passed an edge that ends a cycle with update_load 0)

# the update register's unit bench, on faulty copies of the register
ECO_FIELDS_FAULTS = old_enable no_reset always_open no_loop no_scan
ECO_FIELDS_CASE = $(ECO_FAIL_DIR)/fields_case
eco_fields_binary = $(ECO_FAIL_DIR)/$(1)/unit/update_tb/Vupdate_register_tb
eco_fields_run = $(call eco_fields_binary,$(1)) +dir=$(ECO_FIELDS_CASE)

$(ECO_FIELDS_CASE)/stim.mem: tests/unit/top/update_cases.py
	@mkdir -p $(ECO_FIELDS_CASE)
	$(PYTHON) tests/unit/top/update_cases.py meet $(ECO_FIELDS_CASE) > $(ECO_FIELDS_CASE)/case.log

$(ECO_FAIL_DIR)/%/unit/update_tb/Vupdate_register_tb: $(ECO_FAIL_DIR)/%/rtl/edited tests/unit/top_eco/update_register_tb.sv
	@$(MAKE) --no-print-directory -C tests/unit/top_eco BUILD=$(abspath $(ECO_FAIL_DIR)/$*/unit) \
	  ECO_RTL=$(abspath $(ECO_FAIL_DIR)/$*/rtl) update-binary > $(ECO_FAIL_DIR)/$*/unit.log 2>&1 \
	  || { tail -30 $(ECO_FAIL_DIR)/$*/unit.log; exit 1; }

eco-bench-fail-fields: $(ECO_FIELDS_CASE)/stim.mem $(foreach fault,$(ECO_FIELDS_FAULTS),$(call eco_fields_binary,$(fault)))
	@$(call eco_must_fail,$(call eco_fields_run,old_enable),fields_old_enable,passed an edge that ends a cycle with commit_load 0$(comma) loop_load 0$(comma) reset 0$(comma) div_count 0)
	@$(call eco_must_fail,$(call eco_fields_run,no_reset),fields_no_reset,blocked an edge that ends a cycle with commit_load 0$(comma) loop_load 0$(comma) reset 1)
	@$(call eco_must_fail,$(call eco_fields_run,always_open),fields_always_open,passed an edge that ends a cycle with commit_load 0$(comma) loop_load 0$(comma) reset 0$(comma) div_count [123])
	@$(call eco_must_fail,$(call eco_fields_run,no_loop),fields_no_loop,a field load without a gated edge)
	@$(call eco_must_fail,$(call eco_fields_run,no_scan),fields_no_scan,fields gate blocked an edge with scan_en 1)

# the side-by-side test on faulty copies: value faults show as differences, gate faults that keep every load
# show only in the gate check
eco_side_run = env RTL_DIR=$(abspath $(call eco_fault_rtl,$(1))) REFERENCE_RTL_DIR=$(abspath $(ECO_RTL_DIR)) \
  BUILD_DIR=$(abspath $(ECO_FAIL_DIR)/$(1)/side_by_side) bash tests/unit/side_by_side/run.sh 1

eco-bench-fail-side-by-side: $(foreach fault,no_reset no_loop copy_reset_only scan_mode copy_no_scan,\
  $(ECO_FAIL_DIR)/$(fault)/rtl/edited)
	@$(call eco_must_fail,$(call eco_side_run,no_reset),side_no_reset,gated and ungated update fields differ)
	@$(call eco_must_fail,$(call eco_side_run,no_loop),side_no_loop,gated and ungated update fields differ)
	@$(call eco_must_fail,$(call eco_side_run,copy_reset_only),side_copy_reset_only,gated and ungated lane update outputs differ)
	@$(call eco_must_fail,$(call eco_side_run,scan_mode),side_scan_mode,passed an edge that ends a cycle with commit_load 0$(comma) loop_load 0$(comma) reset_top 0$(comma) scan_mode 1$(comma) scan_en 0)
	@$(call eco_must_fail,$(call eco_side_run,copy_no_scan),side_copy_no_scan,copy gate blocked an edge that ends a cycle with update_load 0$(comma) reset_top 0$(comma) scan_mode 1$(comma) scan_en 1)

.PHONY: eco-bench eco-sim-bench eco-unit eco-unit-update eco-side-by-side eco-bench-fail eco-bench-fail-gates \
  eco-bench-fail-fields eco-bench-fail-side-by-side
.PRECIOUS: $(ECO_FAIL_DIR)/%/rtl/edited
