CAPTURE_DIR ?= $(BUILD)/capture
CAPTURE_NETLIST ?= $(SIM_CHECKS_TOP_NETLIST)
CAPTURE_CHAINS = $(SIM_CHECKS_DIR)/prstx/chains.mem
CAPTURE_SOURCES = $(SIM_CHECKS_SRAM_MODEL) tests/checks/capture/prstx_capture_dut.sv tests/checks/capture/prstx_capture_tb.sv

# $(1) run name, $(2) top netlist, $(3) expectation of the stuck-at-0 faults (shown or hidden), $(4) expected verdict,
# $(5) a line that a failing verdict must contain
define capture_run
	@test -s $(2) || { echo "$(1): no netlist $(2)"; exit 1; }
	@rm -rf $(CAPTURE_DIR)/$(1)
	@mkdir -p $(CAPTURE_DIR)/$(1)
	@start=$$(date +%s); run=$(CAPTURE_DIR)/$(1); \
	$(PYTHON) scripts/capture_faults.py pattern --netlist $(2) --lane $(SIM_CHECKS_LANE_NETLIST) \
	  --expect-lengths $(CAPTURE_CHAINS) --open $$run/open.mem --closed $$run/closed.mem \
	  --map $$run/chains.json > $$run/pattern.log 2>&1 \
	  || { cat $$run/pattern.log; echo "$(1): BROKEN, no pattern"; exit 1; }; \
	$(call run_sim_check,$$run/sim.log,prstx_capture_tb,$(SIM_CHECKS_LANE_NETLIST) $(2) $(CAPTURE_SOURCES),+open=$$run/open.mem +closed=$$run/closed.mem +load=$$(wc -l < $$run/open.mem)); \
	code=$$?; \
	$(PYTHON) scripts/capture_faults.py verdict --name $(1) --log $$run/sim.log --map $$run/chains.json --expect $(3) > $$run/verdict.txt; \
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

# the fields' gate with its test enable tied high, so that it passes the capture edge whatever its enable is
$(CAPTURE_DIR)/test_enable_high/prstx.v: $(CAPTURE_NETLIST)
	@mkdir -p $(@D)
	sed '/^ ICG[^ ]* \\u_update\.u_fields_clockgate\.u_icg /,/;$$/s/\.SE([^)]*)/.SE(1'"'"'b1)/' $< > $@
	@! cmp -s $< $@ || { echo "check-capture-fail: the fields' gate has no SE pin in $<"; exit 1; }

# one register behind each gate toggles on every edge, as if the gate alone decided its load
$(CAPTURE_DIR)/no_hold/prstx.v: $(CAPTURE_NETLIST) scripts/capture_faults.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/capture_faults.py no-hold $< $@ --registers 'u_update.phase_q[0]' 'upd_phase[0]'

# an enable stuck at 0 at either update gate must show at a scan output, and an enable stuck at 1 stays hidden
check-capture: $(CAPTURE_CHAINS) $(SIM_CHECKS_CELLS)
	$(call capture_run,top,$(CAPTURE_NETLIST),shown,PASS)
	@echo "check-capture: both enables stuck at 0 show, and neither enable stuck at 1 shows"

# bad inputs: the fields' gate held open through the capture edge, and two registers that lost their hold
check-capture-fail: $(CAPTURE_CHAINS) $(SIM_CHECKS_CELLS) $(CAPTURE_DIR)/test_enable_high/prstx.v \
  $(CAPTURE_DIR)/no_hold/prstx.v
	$(call capture_run,fail_test_enable_high,$(CAPTURE_DIR)/test_enable_high/prstx.v,shown,FAIL,stuck-at-0 fault at u_update.u_fields_clockgate.u_icg)
	$(call capture_run,fail_no_hold,$(CAPTURE_DIR)/no_hold/prstx.v,shown,FAIL,stuck-at-1 fault)
	@echo "check-capture-fail: every bad input failed as expected"

.NOTPARALLEL: check-capture check-capture-fail

.PHONY: check-capture check-capture-fail
