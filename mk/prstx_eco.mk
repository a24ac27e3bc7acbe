ECO_DIR ?= $(BUILD)/prstx_eco
ECO_PATCH = eco/rtl.patch

# patched copy of the released RTL
ECO_RTL_DIR = $(ECO_DIR)/rtl
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))

$(ECO_DIR)/rtl.hash: $(TOP_RTL) $(ECO_PATCH) FORCE
	@$(call write_hash,$@,$(TOP_RTL) $(ECO_PATCH),)

$(ECO_RTL_DIR)/patched: $(ECO_DIR)/rtl.hash
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp -r rtl/common rtl/lane rtl/top $(ECO_RTL_DIR)/
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_DIR)/patch.log
	touch $@

$(ECO_TOP_RTL): $(ECO_RTL_DIR)/patched ;

eco-rtl: $(ECO_RTL_DIR)/patched

# synthesis of the patched RTL with the top's settings
$(ECO_DIR)/synth.hash: $(ECO_RTL_DIR)/patched $(prstx_SYNTHESIS_INPUTS) FORCE
	@$(call write_hash,$@,$(ECO_TOP_RTL) $(prstx_SYNTHESIS_INPUTS) $(call FLOW_COMMON,prstx) tools/synth.tcl,$(ECO_TOP_RTL))

$(ECO_DIR)/synth/prstx.v: $(ECO_DIR)/synth.hash
	@mkdir -p $(ECO_DIR)/synth
	$(call stage_environment,prstx) RTL_FILES="$(ECO_TOP_RTL)" SYNTH_SDC=$(prstx_SDC) \
	  SYNTH_BLACKBOXES="$(prstx_BLACKBOXES)" SYNTH_PARAMETERS="" \
	  $(call run_synthesis,$(ECO_DIR)/synth) || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }

eco-synth: $(ECO_DIR)/synth/prstx.v

.PHONY: eco-rtl eco-synth

# the inputs whose logic changed, and the new logic behind them, from the two synthesized netlists
$(ECO_DIR)/cone.hash: $(ECO_DIR)/synth/prstx.v $(BUILD)/prstx/synth/prstx.v FORCE
	@$(call write_hash,$@,$(ECO_DIR)/synth/prstx.v $(BUILD)/prstx/synth/prstx.v eco/cone.py $(prstx_SYNTHESIS_INPUTS),)

$(ECO_DIR)/cone/edits.tcl: $(ECO_DIR)/cone.hash
	@mkdir -p $(ECO_DIR)/cone
	$(PYTHON) eco/cone.py --before $(BUILD)/prstx/synth/prstx.v --after $(ECO_DIR)/synth/prstx.v \
	  --libraries $(ECO_DIR)/synth/libraries.txt --out $@ --report $(ECO_DIR)/cone/report.txt

eco-cone: $(ECO_DIR)/cone/edits.tcl

# the ECO's own tree: the lane as released, the top changed on its routed database
ECO_TREE = $(ECO_DIR)/tree
ECO_TOP = $(ECO_TREE)/prstx
ECO_THREADS ?= 8
eco_environment = $(call stage_environment,prstx) BUILD_DIR=$(ECO_TOP) LAYOUT_THREADS=$(ECO_THREADS)

$(ECO_TREE)/prstx_lane:
	mkdir -p $(ECO_TREE)
	ln -sfn ../../prstx_lane $@

$(ECO_TOP)/functional.hash: $(ECO_DIR)/cone/edits.tcl $(TOP_FINAL)/prstx.gds FORCE
	@$(call write_hash,$@,$(ECO_DIR)/cone/edits.tcl $(BUILD)/prstx/final.odb $(BUILD)/prstx/eco.spef eco/functional.tcl \
	  $(call FLOW_COMMON,prstx),)

$(ECO_TOP)/functional.odb: $(ECO_TOP)/functional.hash | $(ECO_TREE)/prstx_lane
	$(eco_environment) STAGE=functional ECO_START=$(BUILD)/prstx/final.odb ECO_START_SPEF=$(BUILD)/prstx/eco.spef \
	  ECO_EDITS=$(ECO_DIR)/cone/edits.tcl \
	  $(call run_layout,eco/functional.tcl,$(ECO_TOP)/functional.log) || { tail -30 $(ECO_TOP)/functional.log; exit 1; }

# fill, supply connection, DEF and netlists by the flow's own stages
$(ECO_TOP)/fill.hash: $(ECO_TOP)/functional.odb FORCE
	@$(call write_hash,$@,$< $(FLOW_DIR)/fill.tcl $(call FLOW_COMMON,prstx),)

$(ECO_TOP)/fill.odb: $(ECO_TOP)/fill.hash
	$(eco_environment) STAGE=fill PREVIOUS_STAGE=functional \
	  $(call run_layout,$(FLOW_DIR)/fill.tcl,$(ECO_TOP)/fill.log) || { tail -20 $(ECO_TOP)/fill.log; exit 1; }

$(ECO_TOP)/final.hash: $(ECO_TOP)/fill.odb FORCE
	@$(call write_hash,$@,$< $(FLOW_DIR)/final.tcl $(call FLOW_COMMON,prstx),)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.hash
	$(eco_environment) STAGE=final PREVIOUS_STAGE=fill \
	  $(call run_layout,$(FLOW_DIR)/final.tcl,$(ECO_TOP)/final.log) || { tail -20 $(ECO_TOP)/final.log; exit 1; }

$(ECO_TOP)/final/gds.hash: $(ECO_TOP)/final.odb FORCE
	@$(call write_hash,$@,$< $(FLOW_DIR)/gds.py $(prstx_BLOCK_GDS),)

$(ECO_TOP)/final/prstx.gds: $(ECO_TOP)/final/gds.hash $(prstx_BLOCK_GDS)
	LEVEL=prstx BUILD_DIR=$(ECO_TOP) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_GDS="$(prstx_BLOCK_GDS)" \
	  EMPTY_CELLS="$(prstx_EMPTY_CELLS)" $(LAYOUT_PYTHON) $(FLOW_DIR)/gds.py > $(ECO_TOP)/final/gds.log 2>&1 \
	  || { cat $(ECO_TOP)/final/gds.log; exit 1; }
	touch $(ECO_TOP)/final/gds.done

eco-route: $(ECO_TOP)/final/prstx.gds

.PHONY: eco-cone eco-route

# the ECO's final netlist against the patched RTL: the whole netlist against the new synthesis with scan held off,
# and that synthesis against the source where the patch changed it, the update register and the top's own logic,
# with the top's other units and the lanes as black boxes
prstx_eco_RTL = $(ECO_TOP_RTL)
prstx_eco_PROOF_UNITS = prstx_update_register
prstx_eco_BLACKBOXES = $(prstx_BLACKBOXES) prstx_top_clocks prstx_reset_control prstx_sync_control prstx_apb_regs \
  prstx_config_cdc prstx_run_control prstx_combiner prstx_loop

$(ECO_DIR)/equivalence/pass: $(ECO_TOP)/final.odb $(ECO_DIR)/synth/prstx.v
	$(call stage_environment,prstx) BUILD_DIR=$(ECO_DIR) \
	  $(call run_equivalence,$(ECO_TOP)/final/prstx.v,$(ECO_DIR)/equivalence,prstx_eco)
	touch $@

eco-equivalence: $(ECO_DIR)/equivalence/pass

# a copy of the ECO's netlist whose last gate of the new enable is an AND in place of the OR must fail the proof
ECO_MUTATED = $(ECO_DIR)/mutated/prstx.v
$(ECO_MUTATED): $(ECO_TOP)/final.odb
	@mkdir -p $(dir $@)
	sed 's/^ OR3x1_ASAP7_75t_R eco_cell_11 / AND3x1_ASAP7_75t_R eco_cell_11 /' $(ECO_TOP)/final/prstx.v > $@
	@! cmp -s $(ECO_TOP)/final/prstx.v $@ || { echo "eco-equivalence-fail: the edit matched nothing"; exit 1; }

eco-equivalence-fail: $(ECO_MUTATED) $(ECO_DIR)/synth/prstx.v
	@if $(call stage_environment,prstx) BUILD_DIR=$(ECO_DIR) \
	  $(call run_equivalence,$(ECO_MUTATED),$(ECO_DIR)/mutated/equivalence,prstx_eco) > $(ECO_DIR)/mutated/run.log 2>&1; \
	  then echo "eco-equivalence-fail: the mutated netlist passed"; exit 1; fi
	@grep -m1 "^layout: " $(ECO_DIR)/mutated/run.log | grep -v ": pass" \
	  || { echo "eco-equivalence-fail: the layout job did not fail"; exit 1; }
	@echo "eco-equivalence-fail: the mutated netlist failed"

.PHONY: eco-equivalence eco-equivalence-fail

# the top's own checks and hand-off on the ECO top: make runs again with the tree as its build folder and no rule
# that builds a layout, so that the tree's layouts are taken as they are and a missing one fails, and with the
# sign-off run of the ECO as the source of netlists and parasitics
ECO_SIGNOFF = $(BUILD)/signoff/prstx_eco
ECO_LANE_SIGNOFF = $(BUILD)/signoff/prstx_lane
ECO_IDLE_BELOW ?= 12.09
eco_tree_make = $(MAKE) --no-print-directory BUILD=$(ECO_TREE) ECO_TREE_MODE=1 \
  TIMING_TOP_SIGNOFF=$(ECO_SIGNOFF) TIMING_LANE_SIGNOFF=$(ECO_LANE_SIGNOFF) \
  POWER_TOP_SIGNOFF=$(ECO_SIGNOFF) POWER_LANE_SIGNOFF=$(ECO_LANE_SIGNOFF) IDLE_BELOW_PCT=$(ECO_IDLE_BELOW)

# the chains and the synthesized netlist that the layout started from are the release's
$(ECO_TOP)/stitch.log: $(BUILD)/prstx/stitch.odb
	mkdir -p $(ECO_TOP)
	cp $(BUILD)/prstx/stitch.log $@

$(ECO_TOP)/synth: | $(ECO_TREE)/prstx_lane
	mkdir -p $(ECO_TOP)
	ln -sfn ../../../prstx/synth $@

eco-tree: $(ECO_TOP)/final/prstx.gds $(ECO_TOP)/stitch.log $(ECO_TOP)/synth $(ECO_TREE)/prstx_lane

ECO_TREE_CHECKS = check-bumps check-sim check-sim-fail check-timing check-timing-fail check-power check-power-fail \
  handoff-check cell-classes

eco-handoff: eco-tree
	$(eco_tree_make) handoff

$(addprefix eco-,$(ECO_TREE_CHECKS)): eco-%: eco-tree
	$(eco_tree_make) $*

# the idle check must see a ratio that this layout cannot reach
eco-idle-below-fail: eco-tree
	@! $(PYTHON) scripts/idle_power.py ratio $(ECO_TREE)/power_checks/idle_chip prstx prstx_lane --below 5 \
	  > $(ECO_TREE)/power_checks/fail_below.log 2>&1 || { echo "eco-idle-below-fail: a bad input passed"; exit 1; }
	@grep -m1 "^FAIL.*not below" $(ECO_TREE)/power_checks/fail_below.log

ECO_CHECKS = eco-equivalence eco-equivalence-fail eco-bench eco-bench-fail eco-bench-fail-locked eco-unit eco-capture eco-capture-fail noise-scan noise-scan-fail \
  $(addprefix eco-,$(ECO_TREE_CHECKS)) eco-idle-below-fail

.PHONY: eco-tree eco-handoff $(addprefix eco-,$(ECO_TREE_CHECKS)) eco-idle-below-fail

# picture of the routed ECO top
doc/figures/prstx_eco_routed.png: $(ECO_TOP)/final.odb
	mkdir -p doc/figures
	$(call stage_environment,prstx) BUILD_DIR=$(ECO_TOP) LAYOUT_DEF=$(ECO_TOP)/final.def PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/layout_picture.tcl

eco-figure: doc/figures/prstx_eco_routed.png

.PHONY: eco-figure
