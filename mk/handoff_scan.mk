# the two blocks of the chip read-in in scan shift, the chains of u_block0 joined to those of u_block1, and the
# flop-made neighbour: $(1) corner, $(2) netlist, $(3) the chip's port constraints, $(4) report
HANDOFF_SCAN = $(HANDOFF_CHECK)/chip_scan
SCAN_PORTS = tests/checks/handoff/chip_scan_ports.sdc
$(HANDOFF_SCAN)/prstx_chip_%.v: tests/checks/handoff/chip_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) $< --scan-join $* $@

handoff_chip_scan = CORNER=$(1) HANDOFF_SET=$(HANDOFF_TOP) HANDOFF_SDC=$(HANDOFF_TOP)/prstx_handoff_instance_scan_shift.sdc \
  REPORT=$(4) PLATFORM_DIR=$(PLATFORM_DIR) CHIP_NETLIST=$(2) CHIP_CLOCKS=tests/checks/handoff/chip_scan_clocks.sdc \
  CHIP_PORTS=$(3) $(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff_chip_scan.tcl \
  > $(basename $(4)).log 2>&1

handoff-chip-scan: $(HANDOFF_TOP)/manifest.txt $(HANDOFF_SCAN)/prstx_chip_direct.v
	@status=0; for corner in SS FF; do \
	  rm -f $(HANDOFF_SCAN)/chip_scan_$$corner.rpt; \
	  $(call handoff_chip_scan,$$corner,$(HANDOFF_SCAN)/prstx_chip_direct.v,$(SCAN_PORTS),$(HANDOFF_SCAN)/chip_scan_$$corner.rpt) \
	    || status=1; \
	  cat $(HANDOFF_SCAN)/chip_scan_$$corner.rpt; \
	done; exit $$status

# a join through a flop of the chip on its undelayed clk_core, where the rule asks for wire and buffers alone
JOIN_HOLD = ^fault: u_block1/scan_in\[[0-7]\] misses hold by
chip_scan_flop = $(call handoff_chip_scan,FF,$(HANDOFF_SCAN)/prstx_chip_flop.v,$(SCAN_PORTS),$(HANDOFF_BAD)/chip_scan_flop.rpt)
handoff-chip-scan-bad-join: $(HANDOFF_TOP)/manifest.txt $(HANDOFF_SCAN)/prstx_chip_flop.v
	@rm -f $(HANDOFF_BAD)/chip_scan_flop.*
	@$(call handoff_expect_failure,chip_scan_flop,$(chip_scan_flop),$(HANDOFF_BAD)/chip_scan_flop.rpt,$(JOIN_HOLD))

# the chip's port constraints with scan_en left free
FREE_ENABLE = $(HANDOFF_BAD)/scan_enable/chip_scan_ports.sdc
$(FREE_ENABLE): $(SCAN_PORTS) tests/checks/handoff/without_scan_enable.sed
	@mkdir -p $(@D)
	sed -f tests/checks/handoff/without_scan_enable.sed $< > $@
	! grep -q 'get_ports scan_en' $@

SCAN_ENABLE_FREE = ^fault: port scan_en is held at X in shift, not 1
chip_scan_enable = $(call handoff_chip_scan,SS,$(HANDOFF_SCAN)/prstx_chip_direct.v,$(FREE_ENABLE),$(HANDOFF_BAD)/chip_scan_enable.rpt)
handoff-chip-scan-bad-enable: $(HANDOFF_TOP)/manifest.txt $(HANDOFF_SCAN)/prstx_chip_direct.v $(FREE_ENABLE)
	@rm -f $(HANDOFF_BAD)/chip_scan_enable.*
	@$(call handoff_expect_failure,chip_scan_enable,$(chip_scan_enable),$(HANDOFF_BAD)/chip_scan_enable.rpt,$(SCAN_ENABLE_FREE))

HANDOFF_SCAN_BAD_TARGETS = handoff-chip-scan-bad-join handoff-chip-scan-bad-enable

.PHONY: handoff-chip-scan $(HANDOFF_SCAN_BAD_TARGETS)
