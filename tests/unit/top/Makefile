ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/top_control/unit
VERILATOR ?= verilator
THREADS := 2

BUFFER_CASES := bursts underflow reset random hold
UPDATE_CASES := meet disarm
UPDATE_RELEASE ?= 1.5

BUFFER_SOURCES := buffer_tb.sv $(ROOT)/rtl/top/prstx_carrier_buffer.sv \
	$(ROOT)/rtl/common/prstx_sram.sv $(ROOT)/tb/models/fakeram_256x64.sv
UPDATE_REGISTER ?= $(ROOT)/rtl/top/prstx_update_register.sv
UPDATE_SOURCES := update_register_tb.sv $(UPDATE_REGISTER) $(ROOT)/rtl/common/prstx_clock_gate.sv
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all buffer update update-binary clean
all: buffer update

$(BUILD)/buffer_tb/Vbuffer_tb: $(BUFFER_SOURCES)
	mkdir -p $(BUILD)/buffer_tb
	$(VERILATOR) --binary --timing -j $(THREADS) --threads $(THREADS) -Wno-fatal \
		--top-module buffer_tb -Mdir $(BUILD)/buffer_tb -o Vbuffer_tb $(BUFFER_SOURCES)

$(BUILD)/update_tb/Vupdate_register_tb: $(UPDATE_SOURCES)
	mkdir -p $(BUILD)/update_tb
	$(VERILATOR) --binary --timing -j $(THREADS) --threads $(THREADS) -Wno-fatal \
		--top-module update_register_tb -Mdir $(BUILD)/update_tb -o Vupdate_register_tb $(UPDATE_SOURCES) -v $(CELLS)

buffer: $(BUILD)/buffer_tb/Vbuffer_tb
	@set -e; for c in $(BUFFER_CASES); do \
		python3 buffer_cases.py $$c $(BUILD)/buffer_$$c; \
		$(BUILD)/buffer_tb/Vbuffer_tb +dir=$(BUILD)/buffer_$$c > $(BUILD)/buffer_$$c/run.log; \
		grep "^BENCH" $(BUILD)/buffer_$$c/run.log; \
		grep -q "^BENCH PASS" $(BUILD)/buffer_$$c/run.log; \
	done

update-binary: $(BUILD)/update_tb/Vupdate_register_tb

update: $(BUILD)/update_tb/Vupdate_register_tb
	@set -e; for c in $(UPDATE_CASES); do \
		python3 update_cases.py $$c $(BUILD)/update_$$c --release $(UPDATE_RELEASE); \
		$(BUILD)/update_tb/Vupdate_register_tb +dir=$(BUILD)/update_$$c > $(BUILD)/update_$$c/run.log; \
		grep "^BENCH" $(BUILD)/update_$$c/run.log; \
		grep -q "^BENCH PASS" $(BUILD)/update_$$c/run.log; \
	done

clean:
	rm -rf $(BUILD)
