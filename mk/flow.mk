PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
FLOW_DIR ?= flow
VIEWER ?= openroad

include tools/tools.mk

LANE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
prstx_lane_RTL = $(LANE_RTL)
prstx_RTL = $(TOP_RTL)
prstx_lane_SDC ?= constraints/prstx_lane_func.sdc
prstx_SDC ?= constraints/prstx_func.sdc
prstx_SHIFT_SDC = constraints/prstx_scan_shift.sdc
prstx_BLACKBOXES = prstx_lane

# the lane is proved whole, its stitched netlist against the synthesized one and that against the source with the
# synthesis stages as hints; the units, cuts and parameters below serve a proof unit by unit
prstx_lane_PROOF_FLAT = 1

# units proved apart from the level's own logic; the clock unit stays with it, since its outputs clock the rest
prstx_lane_PROOF_UNITS = prstx_lane_control prstx_lane_nco prstx_lane_farrow prstx_lane_hb1 prstx_lane_handoff1 \
  prstx_lane_hb2 prstx_lane_handoff2 prstx_lane_cordic prstx_lane_gain

# a halfband output register takes the rounded filter sum and its saturation in one cone, which is proved in two
# parts: the sum bits above the rounding point, and the logic behind them with those bits as free inputs
halfband_cuts = gen_channel[0].total[35:17] gen_channel[1].total[35:17]
prstx_lane_PROOF_CUTS = $(foreach unit,prstx_lane_hb1 prstx_lane_hb2,$(addprefix $(unit):,$(halfband_cuts)))

# a unit is proved with the parameters that the lane gives it
HB1_TAPS = $(or $(patsubst HB1_TAPS=%,%,$(filter HB1_TAPS=%,$(SYNTHESIS_PARAMETERS))),\
  $(shell sed -n 's/.*parameter int HB1_TAPS = \([0-9]*\).*/\1/p' rtl/lane/prstx_lane.sv))
prstx_lane_PROOF_PARAMETERS = prstx_lane_hb1:TAPS=$(HB1_TAPS)
LANE_VIEWS = $(BUILD)/prstx_lane/views/prstx_lane.lef $(foreach corner,SS TT FF,$(BUILD)/prstx_lane/views/prstx_lane_$(corner).lib)

prstx_lane_STAGES = floorplan pins power scan place stitch spares detail cts global route eco fill final
prstx_STAGES = floorplan macros pins power scan place stitch spares detail cts global route eco fill final
prstx_SYNTHESIS_INPUTS = $(LANE_VIEWS)
prstx_lane_eco_INPUTS = $(BUILD)/prstx_lane/route.spef
prstx_eco_INPUTS = $(BUILD)/prstx/route.spef
prstx_floorplan_INPUTS = $(LANE_VIEWS)

FLOW_COMMON = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings/$(1).tcl $($(1)_SDC) $($(1)_SHIFT_SDC) tools/launch.tcl

# a stage is redone when the sum of its inputs' contents changes; the new sum takes a name of its own process, so
# that two makes can check one stage at once
define write_hash
mkdir -p $(dir $(1)); new=$(1).$$$$.new; { echo "$(3)"; sha256sum $(2); } > $$new; \
  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

stage_environment = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  LANE_VIEWS_DIR=$(BUILD)/prstx_lane/views \
  SDC_FILE=$($(1)_SDC) NETLIST=$(BUILD)/$(1)/synth/$(1).v MODULE_MAP=$(BUILD)/$(1)/synth/$(1).modules

# synthesis: $(1) level
define synthesis_stage
$(BUILD)/$(1)/synth.hash: $$($(1)_RTL) $$($(1)_SYNTHESIS_INPUTS) FORCE
	@$$(call write_hash,$$@,$$($(1)_RTL) $$($(1)_SYNTHESIS_INPUTS) $$(call FLOW_COMMON,$(1)) tools/synth.tcl,$$($(1)_RTL) $(SYNTHESIS_PARAMETERS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.hash
	@mkdir -p $(BUILD)/$(1)/synth
	$$(call stage_environment,$(1)) RTL_FILES="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) \
	  SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_PARAMETERS="$(SYNTHESIS_PARAMETERS)" \
	  $$(call run_synthesis,$(BUILD)/$(1)/synth) || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
endef

# layout stage: $(1) level, $(2) stage, $(3) input file of the stage before
define layout_stage
$(BUILD)/$(1)/$(2).hash: $(3) FORCE
	@$$(call write_hash,$$@,$(3) $(FLOW_DIR)/$(2).tcl $$(call FLOW_COMMON,$(1)) $$($(1)_$(2)_INPUTS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call stage_environment,$(1)) STAGE=$(2) PREVIOUS_STAGE=$(basename $(notdir $(3))) \
	  $$(call $$(if $$(filter stitch,$(2)),run_checked_layout,run_layout),$(FLOW_DIR)/$(2).tcl,$(BUILD)/$(1)/$(2).log) \
	  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

# a tree of built layouts that checks read, such as the ECO's, gets no rule that could build them again
ifndef ECO_TREE_MODE
stage_inputs = $(BUILD)/$(1)/synth/$(1).v $(foreach stage,$($(1)_STAGES),$(BUILD)/$(1)/$(stage).odb)
$(foreach level,prstx_lane prstx,$(eval $(call synthesis_stage,$(level))))
$(foreach level,prstx_lane prstx,\
  $(foreach index,$(shell seq 1 $(words $($(level)_STAGES))),\
    $(eval $(call layout_stage,$(level),$(word $(index),$($(level)_STAGES)),$(word $(index),$(call stage_inputs,$(level)))))))

# lane views for the top, one session a corner, from the routed lane or, for early runs, the placed one
LANE_VIEW_STAGE ?= final
$(BUILD)/prstx_lane/views.hash: $(BUILD)/prstx_lane/$(LANE_VIEW_STAGE).odb FORCE
	@$(call write_hash,$@,$< $(FLOW_DIR)/abstract.tcl $(call FLOW_COMMON,prstx_lane))

$(BUILD)/prstx_lane/views/prstx_lane_%.lib: $(BUILD)/prstx_lane/views.hash
	@mkdir -p $(BUILD)/prstx_lane/views
	$(call stage_environment,prstx_lane) STAGE=views PREVIOUS_STAGE=$(LANE_VIEW_STAGE) CORNER=$* \
	  $(call run_layout,$(FLOW_DIR)/abstract.tcl,$(BUILD)/prstx_lane/views/$*.log) \
	  || { tail -20 $(BUILD)/prstx_lane/views/$*.log; exit 1; }

$(BUILD)/prstx_lane/views/prstx_lane.lef: $(BUILD)/prstx_lane/views/prstx_lane_SS.lib
endif

# each level's GDS, merged from the final DEF, the kit's cell layouts and the lanes' own GDS; the SRAMs stay empty
LANE_FINAL = $(BUILD)/prstx_lane/final
TOP_FINAL = $(BUILD)/prstx/final
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
prstx_BLOCK_GDS = $(LANE_FINAL)/prstx_lane.gds
prstx_EMPTY_CELLS = fakeram_*

ifndef ECO_TREE_MODE
$(BUILD)/%/final/gds.hash: $(BUILD)/%/final.odb FORCE
	@$(call write_hash,$@,$< $(FLOW_DIR)/gds.py $($*_BLOCK_GDS))

$(BUILD)/%/final/gds.done: $(BUILD)/%/final/gds.hash
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_GDS="$($*_BLOCK_GDS)" EMPTY_CELLS="$($*_EMPTY_CELLS)" \
	  $(LAYOUT_PYTHON) $(FLOW_DIR)/gds.py > $(BUILD)/$*/final/gds.log 2>&1 || { cat $(BUILD)/$*/final/gds.log; exit 1; }
	touch $@

$(LANE_FINAL)/prstx_lane.gds: $(LANE_FINAL)/gds.done
$(TOP_FINAL)/prstx.gds: $(TOP_FINAL)/gds.done
$(TOP_FINAL)/gds.done: $(prstx_BLOCK_GDS)
endif

lane-synth: prstx_lane-synth
lane-place: prstx_lane-detail
lane-views: $(LANE_VIEWS)
lane-route: $(LANE_FINAL)/prstx_lane.gds
top-route: $(TOP_FINAL)/prstx.gds
top-synth: prstx-synth
top-place: prstx-detail

# floorplan, scan targets and spare cells of a placed level
check-floorplan-%: $(BUILD)/%/detail.odb
	$(call stage_environment,$*) $(VIEWER) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$*/check_floorplan.log 2>&1 \
	  || { cat $(BUILD)/$*/check_floorplan.log; exit 1; }
	@tail -3 $(BUILD)/$*/check_floorplan.log
	$(call check_spares,$*,$(BUILD)/$*/detail.def,$(BUILD)/$*/stitch.log) > $(BUILD)/$*/check_spares_placed.log 2>&1 \
	  || { cat $(BUILD)/$*/check_spares_placed.log; exit 1; }
	@tail -1 $(BUILD)/$*/check_spares_placed.log

# equivalence of the lane's stitched netlist with its RTL
$(BUILD)/prstx_lane/equivalence/pass: $(BUILD)/prstx_lane/stitch.odb
	$(call stage_environment,prstx_lane) $(call run_equivalence,$(BUILD)/prstx_lane/stitch.v,$(BUILD)/prstx_lane/equivalence,prstx_lane)
	touch $@

ci-flow: $(BUILD)/prstx_lane/equivalence/pass check-floorplan-prstx_lane

# equivalence of the top's synthesized netlist with its RTL, the lane a black box
$(BUILD)/prstx/equivalence/pass: $(BUILD)/prstx/synth/prstx.v
	$(call stage_environment,prstx) $(call run_equivalence,$(BUILD)/prstx/synth/prstx_hierarchical.v,$(BUILD)/prstx/equivalence,prstx)
	touch $@

top-equivalence: $(BUILD)/prstx/equivalence/pass

# layout pictures
doc/figures/%_placed.png: $(BUILD)/%/detail.odb
	mkdir -p doc/figures
	$(call stage_environment,$*) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/layout_picture.tcl

# small picture of the routed top for the README
doc/figures/prstx_small.png: $(BUILD)/prstx/final.odb
	mkdir -p doc/figures
	$(call stage_environment,prstx) LAYOUT_DEF=$(BUILD)/prstx/final.def PICTURE=$@ PICTURE_RESOLUTION=0.35 \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/layout_picture.tcl

# routed layouts
doc/figures/%_routed.png: $(BUILD)/%/final.odb
	mkdir -p doc/figures
	$(call stage_environment,$*) LAYOUT_DEF=$(BUILD)/$*/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_splash -exit scripts/layout_picture.tcl

figures: doc/figures/prstx_lane_placed.png doc/figures/prstx_placed.png doc/figures/prstx_small.png \
  doc/figures/prstx_lane_routed.png doc/figures/prstx_routed.png

FORCE:

.PHONY: FORCE ci-flow top-equivalence figures lane-synth lane-place lane-views lane-route top-synth top-place top-route \
  $(foreach level,prstx_lane prstx,$(level)-synth $(foreach stage,$($(level)_STAGES),$(level)-$(stage)))
.PRECIOUS: $(BUILD)/%/final/gds.hash
