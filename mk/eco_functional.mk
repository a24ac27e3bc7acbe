ECO_DIR ?= $(BUILD)/eco_functional
ECO_PATCH ?=

# a change has no default patch, so these goals stop before anything is built when it is not given
ECO_GOALS = eco-rtl eco-synth eco-cone eco-route eco-equivalence eco-equivalence-fail
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(ECO_PATCH),)
$(error ECO_PATCH is not set; name the change's patch, as in make ECO_PATCH=eco/NAME.patch eco-cone)
endif
ifeq ($(wildcard $(ECO_PATCH)),)
$(error the patch $(ECO_PATCH) is missing)
endif
endif

# patched copy of the RTL; every target below starts here
ECO_RTL_DIR = $(ECO_DIR)/rtl
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))

$(ECO_DIR)/rtl.hash: $(TOP_RTL) $(wildcard $(ECO_PATCH)) FORCE
	@test -n "$(ECO_PATCH)" || { echo "eco: ECO_PATCH is not set; name the change's patch, as in make ECO_PATCH=eco/NAME.patch eco-cone"; exit 1; }
	@test -f "$(ECO_PATCH)" || { echo "eco: the patch $(ECO_PATCH) is missing"; exit 1; }
	@$(call write_hash,$@,$(TOP_RTL) $(ECO_PATCH),)

$(ECO_RTL_DIR)/patched: $(ECO_DIR)/rtl.hash
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp -r rtl/common rtl/lane rtl/top $(ECO_RTL_DIR)/
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_DIR)/patch.log \
	  || { cat $(ECO_DIR)/patch.log; exit 1; }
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

# the change on the routed top's database
ECO_TOP = $(ECO_DIR)/prstx
eco_environment = $(call stage_environment,prstx) BUILD_DIR=$(ECO_TOP)

$(ECO_TOP)/functional.hash: $(ECO_DIR)/cone/edits.tcl $(TOP_FINAL)/prstx.gds FORCE
	@$(call write_hash,$@,$(ECO_DIR)/cone/edits.tcl $(BUILD)/prstx/final.odb $(BUILD)/prstx/eco.spef eco/functional.tcl \
	  $(call FLOW_COMMON,prstx),)

$(ECO_TOP)/functional.odb: $(ECO_TOP)/functional.hash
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

# the final netlist of the change against the patched RTL: the whole netlist against the new synthesis with scan
# held off, then that synthesis against the source. By default the top is proved as in its own equivalence check.
# The whole top can outlast the checker's time limit, so the units that the patch changes can be proved apart
# (ECO_PROOF_UNITS) and the units that it leaves alone can be boxed (ECO_PROOF_BOXES).
ECO_PROOF_UNITS ?=
ECO_PROOF_BOXES ?=
prstx_eco_RTL = $(ECO_TOP_RTL)
prstx_eco_PROOF_UNITS = $(ECO_PROOF_UNITS)
prstx_eco_BLACKBOXES = $(prstx_BLACKBOXES) $(ECO_PROOF_BOXES)

$(ECO_DIR)/equivalence/pass: $(ECO_TOP)/final.odb $(ECO_DIR)/synth/prstx.v
	$(call stage_environment,prstx) BUILD_DIR=$(ECO_DIR) \
	  $(call run_equivalence,$(ECO_TOP)/final/prstx.v,$(ECO_DIR)/equivalence,prstx_eco)
	touch $@

eco-equivalence: $(ECO_DIR)/equivalence/pass

# a copy of the final netlist whose first AND or OR cell of the change has the other function must fail the proof
ECO_MUTATED = $(ECO_DIR)/mutated/prstx.v
$(ECO_MUTATED): $(ECO_TOP)/final.odb
	@mkdir -p $(dir $@)
	perl -pe 'if (!$$done && s/^ (AND|OR)(\d+x\d+_ASAP7_75t_\w+ eco_cell_\d+ )/" " . ($$1 eq "AND" ? "OR" : "AND") . $$2/e) { $$done = 1 }' \
	  $(ECO_TOP)/final/prstx.v > $@
	@! cmp -s $(ECO_TOP)/final/prstx.v $@ || { echo "eco-equivalence-fail: the change has no AND or OR cell"; exit 1; }

eco-equivalence-fail: $(ECO_MUTATED) $(ECO_DIR)/synth/prstx.v
	@if $(call stage_environment,prstx) BUILD_DIR=$(ECO_DIR) \
	  $(call run_equivalence,$(ECO_MUTATED),$(ECO_DIR)/mutated/equivalence,prstx_eco) > $(ECO_DIR)/mutated/run.log 2>&1; \
	  then echo "eco-equivalence-fail: the mutated netlist passed"; exit 1; fi
	@grep -m1 "^layout: " $(ECO_DIR)/mutated/run.log | grep -v ": pass" \
	  || { echo "eco-equivalence-fail: the layout job did not fail"; exit 1; }
	@echo "eco-equivalence-fail: the mutated netlist failed"

.PHONY: eco-equivalence eco-equivalence-fail
