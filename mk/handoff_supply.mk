# the top's LEF with every M9 strap of its supplies as a pin; the writer makes pins of the core grid's straps
# alone, and the straps over the SRAM columns, which the static drop was fed on, come from the final DEF
$(HANDOFF_WORK)/prstx/supply/prstx.lef: $(HANDOFF_WORK)/prstx/prstx.lef $(BUILD)/prstx/final.odb scripts/supply_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/supply_pins.py $< $(BUILD)/prstx/final.def $@

# every feed point of the top's static drop on a supply pin of its own rail: $(1) LEF
handoff_supply = $(PYTHON) scripts/handoff_supply.py --bumps signoff/prstx_bumps.toml --lef $(1)

handoff-supply: $(HANDOFF_TOP)/manifest.txt
	@$(call handoff_supply,$(HANDOFF_TOP)/prstx.lef)

# bad inputs: the LEF as the writer gives it, the set's LEF with the rails' names and uses swapped, and one with
# a strap over the SRAMs moved by a row, which the layout check must find
SUPPLY_BAD = $(HANDOFF_BAD)/supply
$(SUPPLY_BAD)/swapped.lef: $(HANDOFF_TOP)/manifest.txt
	@mkdir -p $(@D)
	sed -e 's/\bVDD\b/RAIL/g; s/\bVSS\b/VDD/g; s/\bRAIL\b/VSS/g' \
	  -e 's/USE POWER/USE RAIL/; s/USE GROUND/USE POWER/; s/USE RAIL/USE GROUND/' $(HANDOFF_TOP)/prstx.lef > $@
	! cmp -s $@ $(HANDOFF_TOP)/prstx.lef

$(SUPPLY_BAD)/moved.lef: $(HANDOFF_TOP)/manifest.txt
	@mkdir -p $(@D)
	awk '/^ *PIN V(DD|SS)$$/ { supply = 1 } supply && $$1 == "RECT" && $$2 < 50 && !moved { $$3 += 0.27; $$5 += 0.27; moved = 1 } \
	  { print }' $(HANDOFF_TOP)/prstx.lef > $@
	! cmp -s $@ $(HANDOFF_TOP)/prstx.lef

SUPPLY_MISSING = ^fault: V(DD|SS) feed point .* on M9 lies on no supply pin
SUPPLY_RAIL = ^fault: (VDD feed point .* lies on a VSS pin, not on VDD|VSS feed point .* lies on a VDD pin, not on VSS)
STRAP_MOVED = ^fault: LEF pin V(DD|SS): M9 rectangle .* is neither a pin shape nor a drawn strap of V(DD|SS) in the GDS
supply_written = $(call handoff_supply,$(HANDOFF_WORK)/prstx/prstx.lef)
supply_swapped = $(call handoff_supply,$(SUPPLY_BAD)/swapped.lef)
layout_strap = $(call handoff_layout,prstx,$(HANDOFF_TOP)/prstx.gds,$(SUPPLY_BAD)/moved.lef,M9)
handoff-supply-bad: $(SUPPLY_BAD)/swapped.lef $(SUPPLY_BAD)/moved.lef
	@$(call handoff_expect_failure,supply_written,$(supply_written),$(HANDOFF_BAD)/supply_written.out,$(SUPPLY_MISSING))
	@$(call handoff_expect_failure,supply_swapped,$(supply_swapped),$(HANDOFF_BAD)/supply_swapped.out,$(SUPPLY_RAIL))
	@$(call handoff_expect_failure,layout_strap,$(layout_strap),$(HANDOFF_BAD)/layout_strap.out,$(STRAP_MOVED))

.PHONY: handoff-supply handoff-supply-bad
