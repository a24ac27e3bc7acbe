SIGNOFF_JOBS ?= 6
# each level's figures go to runs/signoff.csv; a trial run can set SIGNOFF_FLAGS empty
SIGNOFF_FLAGS ?= --record
SIGNOFF_RESULTS = $(BUILD)/signoff/results.txt

# the project's own checks, the bench with its lane clock check on the RTL and the rest on the final layouts, each
# run even when one before it failed
SIGNOFF_CHECKS ?= bench bench-fail check-bumps check-sim check-sim-fail check-timing check-timing-fail check-power \
  check-power-fail handoff-check cell-classes

# feed points of the top's supplies, drawn again from its final DEF and held to the committed copy
check-bumps: $(BUILD)/prstx/final.odb
	mkdir -p $(BUILD)/signoff
	$(PYTHON) scripts/bump_sources.py $(BUILD)/prstx/final.def $(BUILD)/signoff/prstx_bumps.toml
	diff signoff/prstx_bumps.toml $(BUILD)/signoff/prstx_bumps.toml

# the cells that the top's layout adds to its synthesized netlist, by class; fails on a cell of no class
cell-classes: $(BUILD)/prstx/final.odb
	mkdir -p $(BUILD)/signoff
	LEVEL=prstx BUILD_DIR=$(BUILD)/prstx FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LANE_VIEWS_DIR=$(BUILD)/prstx_lane/views LAYOUT_DEF=$(BUILD)/prstx/final.def \
	  openroad -no_splash -exit scripts/cell_classes.tcl > $(BUILD)/signoff/cell_classes.txt 2>&1 \
	  || { tail -5 $(BUILD)/signoff/cell_classes.txt; exit 1; }
	sed -n '/^class /,$$p' $(BUILD)/signoff/cell_classes.txt

# every level from its sources to GDS, the sign-off command on each, then the own checks; the results stand in one
# table, and any failure fails the target
signoff:
	mkdir -p $(BUILD)/signoff
	: > $(SIGNOFF_RESULTS)
	$(MAKE) lane-route top-route handoff
	@for level in prstx_lane prstx; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level > $(BUILD)/signoff/$$level.log 2>&1; \
	  verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff/$$level.log | tail -n 1 | cut -d ' ' -f 2); \
	  echo "$$level $${verdict:-FAIL}" >> $(SIGNOFF_RESULTS); \
	done
	@for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) $$check; then echo "$$check PASS" >> $(SIGNOFF_RESULTS); else echo "$$check FAIL" >> $(SIGNOFF_RESULTS); fi; \
	done
	@cat $(SIGNOFF_RESULTS)
	@! grep -qv " PASS$$" $(SIGNOFF_RESULTS)

.PHONY: signoff check-bumps cell-classes
