SIGNOFF_JOBS ?= 6
# each level's figures go to runs/signoff.csv; a trial run can set SIGNOFF_FLAGS empty
SIGNOFF_FLAGS ?= --record
SIGNOFF_RESULTS = $(BUILD)/signoff/results.txt

# the project's own checks, the bench with its lane clock and update gate checks on the RTL and the rest on the final
# layouts, each run even when one before it failed; the two lists run side by side
SIGNOFF_CHECKS_FIRST ?= bench bench-fail check-sim check-sim-fail check-capture check-capture-fail \
  check-floorplan-prstx_lane check-floorplan-prstx check-spares-prstx_lane check-spares-prstx check-spares-fail \
  noise-scan noise-scan-fail
SIGNOFF_CHECKS_SECOND ?= check-bumps check-timing check-timing-fail check-power check-power-fail handoff-check \
  cell-classes sram-hold-trace $(FINDING_CHECKS)
SIGNOFF_CHECKS = $(SIGNOFF_CHECKS_FIRST) $(SIGNOFF_CHECKS_SECOND)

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

# each check runs even when one before it failed, with its output in a log of its own that is printed when it ends
SIGNOFF_LOGS = $(BUILD)/signoff/checks
define run_checks
@mkdir -p $(SIGNOFF_LOGS)
@for check in $(1); do \
  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then result=PASS; else result=FAIL; fi; \
  echo "$$check $$result" >> $(SIGNOFF_RESULTS); \
  { echo "== $$check: $$result"; cat $(SIGNOFF_LOGS)/$$check.log; }; \
done
endef

# $(1) configuration
define run_signoff
@signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1; \
verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff/$(1).log | tail -n 1 | cut -d ' ' -f 2); \
echo "$(1) $${verdict:-FAIL}" >> $(SIGNOFF_RESULTS); \
{ echo "== $(1): $${verdict:-FAIL}"; cat $(BUILD)/signoff/$(1).log; }
endef

# both levels from their sources to GDS and their hand-off sets, the sign-off command on each level, one run at a
# time, then the own checks in two lists side by side; the results stand in one table, and any failure fails the
# target
signoff:
	mkdir -p $(BUILD)/signoff
	: > $(SIGNOFF_RESULTS)
	$(MAKE) -j 2 lane-route top-route handoff
	$(call run_signoff,prstx_lane)
	$(call run_signoff,prstx)
	$(MAKE) -j 2 signoff-checks-first signoff-checks-second
	@cat $(SIGNOFF_RESULTS)
	@! grep -qv " PASS$$" $(SIGNOFF_RESULTS)

signoff-checks:
	$(MAKE) -j 2 signoff-checks-first signoff-checks-second

signoff-checks-first:
	$(call run_checks,$(SIGNOFF_CHECKS_FIRST))

signoff-checks-second:
	$(call run_checks,$(SIGNOFF_CHECKS_SECOND))

.PHONY: signoff signoff-checks signoff-checks-first signoff-checks-second check-bumps cell-classes
