# the top's LEF with every M9 strap of its supplies as a pin; the writer makes pins of the core grid's straps
# alone, and the straps over the SRAM columns, which the static drop was fed on, come from the final DEF
$(HANDOFF_WORK)/prstx/supply/prstx.lef: $(HANDOFF_WORK)/prstx/prstx.lef $(BUILD)/prstx/final.odb scripts/supply_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/supply_pins.py $< $(BUILD)/prstx/final.def $@
