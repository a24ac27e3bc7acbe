BUILD ?= build
PYTHON ?= python3
SIM_CHECKS_DIR ?= $(BUILD)/sim_checks
SIM_CHECKS_LANE_NETLIST ?= $(BUILD)/prstx_lane/final/prstx_lane.v
SIM_CHECKS_TOP_NETLIST ?= $(BUILD)/prstx/final/prstx.v
SIM_CHECKS_SRAM_MODEL ?= tb/models/fakeram_256x64.sv

# the kit's cell models cover RVT only, so the other Vt flavours get renamed copies
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CHECKS_RVT_CELLS = $(addprefix $(KIT_CELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SIM_CHECKS_OTHER_CELLS = $(foreach vt,L SL,$(patsubst $(KIT_CELL_MODELS)/%,$(SIM_CHECKS_DIR)/cells/$(vt)_%,$(SIM_CHECKS_RVT_CELLS)))
SIM_CHECKS_CELLS = $(SIM_CHECKS_RVT_CELLS) $(SIM_CHECKS_OTHER_CELLS)

include tools/sim_checks.mk

$(SIM_CHECKS_DIR)/cells/L_%.v: $(KIT_CELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_CHECKS_DIR)/cells/SL_%.v: $(KIT_CELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# expected chain lengths, from what the stitch stage of each level printed
$(SIM_CHECKS_DIR)/prstx_lane/chains.mem: $(BUILD)/prstx_lane/stitch.log scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --stitch-log $< --out $@

$(SIM_CHECKS_DIR)/prstx/chains.mem: $(BUILD)/prstx/stitch.log $(BUILD)/prstx_lane/stitch.log scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --stitch-log $< --lane-stitch-log $(BUILD)/prstx_lane/stitch.log --lanes 4 --out $@

SCAN_LANE_SOURCES = tb/scan/scan_driver.sv tb/scan/prstx_lane_scan_tb.sv
SCAN_TOP_SOURCES = $(SIM_CHECKS_SRAM_MODEL) tb/scan/scan_driver.sv tb/scan/prstx_scan_tb.sv
RESET_SOURCES = $(SIM_CHECKS_SRAM_MODEL) tb/reset/prstx_reset_tb.sv

# $(1) run name, $(2) bench module, $(3) netlists, $(4) other sources, $(5) plusargs, $(6) verdict word, $(7) expected verdict
define sim_check
	@mkdir -p $(SIM_CHECKS_DIR)
	@for netlist in $(3); do test -s $$netlist || { echo "$(1): no netlist $$netlist"; exit 1; }; done
	@start=$$(date +%s); \
	$(call run_sim_check,$(SIM_CHECKS_DIR)/$(1).log,$(2),$(3) $(4),$(5)); code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -x "$(6) PASS\|$(6) FAIL" $(SIM_CHECKS_DIR)/$(1).log | tail -n 1); \
	if [ $$code = 0 ] && [ "$$verdict" = "$(6) PASS" ]; then result=PASS; \
	elif [ $$code != 124 ] && [ "$$verdict" = "$(6) FAIL" ]; then result=FAIL; \
	else result=BROKEN; fi; \
	sed -n '/^chain  flops\|^tvalid held /,/^$(6) /p' $(SIM_CHECKS_DIR)/$(1).log | grep -v '^$(6) '; \
	echo "$(1): $$result in $$seconds s (exit $$code, expected $(7)), log $(SIM_CHECKS_DIR)/$(1).log"; \
	[ $$result = $(7) ]
endef

check-scan-prstx_lane: $(SIM_CHECKS_DIR)/prstx_lane/chains.mem $(SIM_CHECKS_CELLS)
	$(call sim_check,scan_prstx_lane,prstx_lane_scan_tb,$(SIM_CHECKS_LANE_NETLIST),$(SCAN_LANE_SOURCES),+chains=$<,SCAN,PASS)

check-scan-prstx: $(SIM_CHECKS_DIR)/prstx/chains.mem $(SIM_CHECKS_CELLS)
	$(call sim_check,scan_prstx,prstx_scan_tb,$(SIM_CHECKS_LANE_NETLIST) $(SIM_CHECKS_TOP_NETLIST),$(SCAN_TOP_SOURCES),+chains=$<,SCAN,PASS)

check-reset-prstx: $(SIM_CHECKS_CELLS)
	$(call sim_check,reset_prstx,prstx_reset_tb,$(SIM_CHECKS_LANE_NETLIST) $(SIM_CHECKS_TOP_NETLIST),$(RESET_SOURCES),,RESET,PASS)

check-reset-prstx-offered: $(SIM_CHECKS_CELLS)
	$(call sim_check,reset_prstx_offered,prstx_reset_tb,$(SIM_CHECKS_LANE_NETLIST) $(SIM_CHECKS_TOP_NETLIST),$(RESET_SOURCES),+offer,RESET,PASS)

check-sim: check-scan-prstx_lane check-scan-prstx check-reset-prstx check-reset-prstx-offered

# bad inputs, each of which must end in the bench's own failure
FAULT_DIR = $(SIM_CHECKS_DIR)/faults

check-sim-fail: $(SIM_CHECKS_DIR)/prstx_lane/chains.mem $(SIM_CHECKS_DIR)/prstx/chains.mem $(SIM_CHECKS_CELLS)
	@mkdir -p $(FAULT_DIR)
	$(PYTHON) scripts/scan_faults.py swap $(SIM_CHECKS_LANE_NETLIST) $(FAULT_DIR)/lane_swap.v --flops 100 1700
	$(call sim_check,fault_lane_swap,prstx_lane_scan_tb,$(FAULT_DIR)/lane_swap.v,$(SCAN_LANE_SOURCES),+chains=$(SIM_CHECKS_DIR)/prstx_lane/chains.mem,SCAN,FAIL)
	length=$$(sed -n 's/^stitch: chain 3 \([0-9]*\) flops$$/\1/p' $(BUILD)/prstx_lane/stitch.log); \
	  sed "s/^stitch: chain 3 .*/stitch: chain 3 $$((length - 1)) flops/" $(BUILD)/prstx_lane/stitch.log > $(FAULT_DIR)/lane_short_stitch.log
	$(PYTHON) scripts/scan_chains.py --stitch-log $(FAULT_DIR)/lane_short_stitch.log --out $(FAULT_DIR)/lane_short_chain.mem
	$(call sim_check,fault_lane_length,prstx_lane_scan_tb,$(SIM_CHECKS_LANE_NETLIST),$(SCAN_LANE_SOURCES),+chains=$(FAULT_DIR)/lane_short_chain.mem,SCAN,FAIL)
	$(PYTHON) scripts/scan_faults.py break $(SIM_CHECKS_TOP_NETLIST) $(FAULT_DIR)/top_break.v --flops 2000
	$(call sim_check,fault_top_break,prstx_scan_tb,$(SIM_CHECKS_LANE_NETLIST) $(FAULT_DIR)/top_break.v,$(SCAN_TOP_SOURCES),+chains=$(SIM_CHECKS_DIR)/prstx/chains.mem,SCAN,FAIL)
	$(PYTHON) scripts/scan_faults.py unknown $(SIM_CHECKS_TOP_NETLIST) $(FAULT_DIR)/top_unknown.v --port dac_valid
	$(call sim_check,fault_top_unknown,prstx_reset_tb,$(SIM_CHECKS_LANE_NETLIST) $(FAULT_DIR)/top_unknown.v,$(RESET_SOURCES),,RESET,FAIL)
	@echo "check-sim-fail: every bad input failed as expected"

# one simulation at a time, each on two threads
.NOTPARALLEL: check-sim check-sim-fail

.PHONY: check-sim check-sim-fail check-scan-prstx_lane check-scan-prstx check-reset-prstx check-reset-prstx-offered
