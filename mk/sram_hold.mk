SRAM_HOLD_DIR ?= $(BUILD)/sram_hold

# inputs: the routed top and the sign-off's extraction of a build, by default this one
SRAM_HOLD_SOURCE ?= $(BUILD)
SRAM_HOLD_LAYOUT ?= $(SRAM_HOLD_SOURCE)/prstx/final.odb
SRAM_HOLD_PARASITICS ?= $(SRAM_HOLD_SOURCE)/signoff/prstx/parasitics
SRAM_HOLD_LANE_VIEWS ?= $(or $(LANE_VIEWS_DIR),$(SRAM_HOLD_SOURCE)/prstx_lane/views)

# hold paths into the top's SRAM pins by pin class, with the launching registers' clocks and places; the target
# depends on no stage, so that it never rebuilds the top it reads
sram-hold-trace:
	mkdir -p $(SRAM_HOLD_DIR)
	LEVEL=prstx BUILD_DIR=$(SRAM_HOLD_DIR) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LANE_VIEWS_DIR=$(SRAM_HOLD_LANE_VIEWS) SDC_FILE=$(prstx_SDC) LAYOUT=$(SRAM_HOLD_LAYOUT) \
	  PARASITICS_SS=$(SRAM_HOLD_PARASITICS)/SS.spef PARASITICS_FF=$(SRAM_HOLD_PARASITICS)/FF.spef \
	  TRACE_DIR=$(SRAM_HOLD_DIR) \
	  $(call run_timing_session,scripts/sram_hold_trace.tcl,$(SRAM_HOLD_DIR)/sram_hold_trace.log) \
	  || { grep '^FAIL' $(SRAM_HOLD_DIR)/sram_hold_trace.log || tail -5 $(SRAM_HOLD_DIR)/sram_hold_trace.log; exit 1; }
	@cat $(SRAM_HOLD_DIR)/sram_hold.txt
	@tail -1 $(SRAM_HOLD_DIR)/sram_hold_trace.log

.PHONY: sram-hold-trace
