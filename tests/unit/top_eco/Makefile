ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/eco_tests/unit
ECO_RTL ?= $(ROOT)/build/prstx_eco/rtl
VERILATOR ?= verilator
THREADS := 2

UPDATE_CASES := meet
UPDATE_REGISTER ?= $(ECO_RTL)/top/prstx_update_register.sv
UPDATE_SOURCES := update_register_tb.sv $(UPDATE_REGISTER) $(ECO_RTL)/common/prstx_clock_gate.sv
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all update update-binary clean
all: update

$(BUILD)/update_tb/Vupdate_register_tb: $(UPDATE_SOURCES)
	mkdir -p $(BUILD)/update_tb
	$(VERILATOR) --binary --timing -j $(THREADS) --threads $(THREADS) -Wno-fatal \
		--top-module update_register_tb -Mdir $(BUILD)/update_tb -o Vupdate_register_tb $(UPDATE_SOURCES) -v $(CELLS)

update-binary: $(BUILD)/update_tb/Vupdate_register_tb

# the release's case generator serves unchanged, because the ECO leaves every load as it was
update: $(BUILD)/update_tb/Vupdate_register_tb
	@set -e; for c in $(UPDATE_CASES); do \
		python3 ../top/update_cases.py $$c $(BUILD)/update_$$c; \
		$(BUILD)/update_tb/Vupdate_register_tb +dir=$(BUILD)/update_$$c > $(BUILD)/update_$$c/run.log; \
		grep "^BENCH" $(BUILD)/update_$$c/run.log; \
		grep -q "^BENCH PASS" $(BUILD)/update_$$c/run.log; \
	done

clean:
	rm -rf $(BUILD)
