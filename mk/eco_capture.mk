ECO_CAPTURE_DIR ?= $(BUILD)/eco_capture
ECO_CAPTURE_NETLIST ?= $(BUILD)/prstx_eco/tree/prstx/final/prstx.v
ECO_CAPTURE_RELEASE_NETLIST ?= $(SIM_CHECKS_TOP_NETLIST)
ECO_CAPTURE_SOURCES = $(SIM_CHECKS_SRAM_MODEL) tests/checks/capture/prstx_capture_dut.sv tests/checks/capture/prstx_capture_tb.sv

$(ECO_CAPTURE_DIR)/chains.mem: $(BUILD)/prstx/stitch.log $(BUILD)/prstx_lane/stitch.log scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --stitch-log $< --lane-stitch-log $(BUILD)/prstx_lane/stitch.log --lanes 4 --out $@ > /dev/null

# $(1) run name, $(2) top netlist, $(3) expectation of the stuck-at-0 faults (shown or hidden), $(4) expected verdict,
# $(5) a line that a failing verdict must contain
define capture_run
	@test -s $(2) || { echo "$(1): no netlist $(2)"; exit 1; }
	@rm -rf $(ECO_CAPTURE_DIR)/$(1)
	@mkdir -p $(ECO_CAPTURE_DIR)/$(1)
	@start=$$(date +%s); run=$(ECO_CAPTURE_DIR)/$(1); \
	$(PYTHON) scripts/eco_capture.py pattern --netlist $(2) --lane $(SIM_CHECKS_LANE_NETLIST) \
	  --expect-lengths $(ECO_CAPTURE_DIR)/chains.mem --open $$run/open.mem --closed $$run/closed.mem \
	  --map $$run/chains.json > $$run/pattern.log 2>&1 \
	  || { cat $$run/pattern.log; echo "$(1): BROKEN, no pattern"; exit 1; }; \
	$(call run_sim_check,$$run/sim.log,prstx_capture_tb,$(SIM_CHECKS_LANE_NETLIST) $(2) $(ECO_CAPTURE_SOURCES),+open=$$run/open.mem +closed=$$run/closed.mem +load=$$(wc -l < $$run/open.mem)); \
	code=$$?; \
	$(PYTHON) scripts/eco_capture.py verdict --name $(1) --log $$run/sim.log --map $$run/chains.json --expect $(3) > $$run/verdict.txt; \
	checked=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$code = 0 ] && [ $$checked = 0 ]; then result=PASS; \
	elif [ $$code = 0 ] && [ $$checked = 1 ]; then result=FAIL; \
	else result=BROKEN; fi; \
	if [ -n "$(5)" ] && [ $$result = FAIL ] && ! grep -q "$(5)" $$run/verdict.txt; then result=FAIL_OTHER; fi; \
	echo "$(1): $(2)"; \
	grep -v '^CAPTURE ' $$run/verdict.txt; \
	echo "$(1): $$result in $$seconds s (simulation exit $$code, faults expected $(3), expected $(4)), log $$run/sim.log"; \
	[ $$result = $(4) ]
endef

# one register behind each gate toggles on every edge, as if the gate alone decided its load
$(ECO_CAPTURE_DIR)/no_hold/prstx.v: $(ECO_CAPTURE_NETLIST) scripts/eco_capture.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_capture.py no-hold $< $@ --registers 'u_update.phase_q[0]' 'upd_phase[0]'

# enables stuck at 0 must show at a scan output on the ECO netlist and stay hidden on the release netlist, and
# enables stuck at 1 must stay hidden on both
eco-capture: $(ECO_CAPTURE_DIR)/chains.mem $(SIM_CHECKS_CELLS) $(ECO_CAPTURE_NETLIST)
	$(call capture_run,eco,$(ECO_CAPTURE_NETLIST),shown,PASS)
	$(call capture_run,release,$(ECO_CAPTURE_RELEASE_NETLIST),hidden,PASS)
	@echo "eco-capture: both enables stuck at 0 show on the ECO netlist and neither shows on the release netlist;" \
	  "neither enable stuck at 1 shows on either netlist"

# bad inputs: each netlist under the other's expectation, and the ECO netlist with two registers that lost their hold
eco-capture-fail: $(ECO_CAPTURE_DIR)/chains.mem $(SIM_CHECKS_CELLS) $(ECO_CAPTURE_NETLIST) $(ECO_CAPTURE_DIR)/no_hold/prstx.v
	$(call capture_run,fail_release_shown,$(ECO_CAPTURE_RELEASE_NETLIST),shown,FAIL,stuck-at-0 fault)
	$(call capture_run,fail_eco_hidden,$(ECO_CAPTURE_NETLIST),hidden,FAIL,stuck-at-0 fault)
	$(call capture_run,fail_eco_no_hold,$(ECO_CAPTURE_DIR)/no_hold/prstx.v,shown,FAIL,stuck-at-1 fault)
	@echo "eco-capture-fail: every bad input failed as expected"

.NOTPARALLEL: eco-capture eco-capture-fail

.PHONY: eco-capture eco-capture-fail
