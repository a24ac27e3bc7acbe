ECO_DIR ?= $(BUILD)/prstx_eco
ECO_PATCH ?= eco/rtl.patch
ECO_THREADS ?= 8

# the change reaches the routed top on its spare cells (spares, metal layers alone) or on new cells placed by the
# cone comparison (cells)
ECO_MODE ?= spares
ECO_CHANGE ?= eco/spare_change.tcl

# patched copy of the released RTL; every target below starts here
ECO_RTL_DIR = $(ECO_DIR)/rtl
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))

$(ECO_DIR)/rtl.hash: $(TOP_RTL) $(ECO_PATCH) FORCE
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

# synthesis of the patched RTL with the top's settings, the netlist that the sign-off command compares
$(ECO_DIR)/synth.hash: $(ECO_RTL_DIR)/patched $(prstx_SYNTHESIS_INPUTS) FORCE
	@$(call write_hash,$@,$(ECO_TOP_RTL) $(prstx_SYNTHESIS_INPUTS) $(call FLOW_COMMON,prstx) tools/synth.tcl,$(ECO_TOP_RTL))

$(ECO_DIR)/synth/prstx.v: $(ECO_DIR)/synth.hash
	@mkdir -p $(ECO_DIR)/synth
	$(call stage_environment,prstx) RTL_FILES="$(ECO_TOP_RTL)" SYNTH_SDC=$(prstx_SDC) \
	  SYNTH_BLACKBOXES="$(prstx_BLACKBOXES)" SYNTH_PARAMETERS="" \
	  $(call run_synthesis,$(ECO_DIR)/synth) || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }

eco-synth: $(ECO_DIR)/synth/prstx.v

.PHONY: eco-rtl eco-synth

# the ECO's own tree: the lane as released, the top changed on its routed database
ECO_TREE = $(ECO_DIR)/tree
ECO_TOP = $(ECO_TREE)/prstx
ECO_START = $(BUILD)/prstx/final.odb
eco_environment = $(call stage_environment,prstx) BUILD_DIR=$(ECO_TOP)
$(ECO_TOP)/%: LAYOUT_THREADS = $(ECO_THREADS)

$(ECO_TREE)/prstx_lane:
	mkdir -p $(ECO_TREE)
	ln -sfn ../../prstx_lane $@

ifeq ($(ECO_MODE),spares)
# each gate of the change on the nearest free spare of its function, inputs taken off the tie nets; nothing is
# added, removed, moved or resized
$(ECO_TOP)/spares.hash: $(TOP_FINAL)/prstx.gds FORCE
	@$(call write_hash,$@,$(ECO_CHANGE) eco/spares.tcl $(ECO_START) $(call FLOW_COMMON,prstx),)

$(ECO_TOP)/spares.odb: $(ECO_TOP)/spares.hash | $(ECO_TREE)/prstx_lane
	$(eco_environment) STAGE=spares ECO_START=$(ECO_START) ECO_CHANGE=$(ECO_CHANGE) \
	  $(call run_layout,eco/spares.tcl,$(ECO_TOP)/spares.log) || { tail -30 $(ECO_TOP)/spares.log; exit 1; }
	grep '^eco:' $(ECO_TOP)/spares.log

# the nets whose pins changed, routed in a scratch session with every other wire held
$(ECO_TOP)/route_changed.hash: $(ECO_TOP)/spares.odb FORCE
	@$(call write_hash,$@,$(ECO_TOP)/spares.def $(ECO_TOP)/changed_nets.txt eco/route_changed.tcl \
	  eco/changed_violations.py $(call FLOW_COMMON,prstx),)

# the held nets' special shapes break rules that their regular wires do not, so only a violation of the router's
# last pass that names a changed net fails here; the spliced layout is checked whole when it is read back
$(ECO_TOP)/route_changed.def: $(ECO_TOP)/route_changed.hash
	$(eco_environment) ECO_DEF=$(ECO_TOP)/spares.def ECO_CHANGED_NETS=$(ECO_TOP)/changed_nets.txt \
	  $(call run_layout,eco/route_changed.tcl,$(ECO_TOP)/route_changed.log) \
	  || { tail -30 $(ECO_TOP)/route_changed.log; exit 1; }
	$(PYTHON) eco/changed_violations.py --report $(ECO_TOP)/route_changed_drc.rpt --nets $(ECO_TOP)/changed_nets.txt \
	  || { rm -f $@; exit 1; }

# their wires put into the patched DEF, read back, checked and extracted
$(ECO_TOP)/metal.hash: $(ECO_TOP)/route_changed.def FORCE
	@$(call write_hash,$@,$(ECO_TOP)/spares.def $(ECO_TOP)/route_changed.def $(ECO_TOP)/changed_nets.txt \
	  eco/splice_routes.py eco/read_routed.tcl $(call FLOW_COMMON,prstx),)

$(ECO_TOP)/metal.odb: $(ECO_TOP)/metal.hash
	$(PYTHON) eco/splice_routes.py --patched $(ECO_TOP)/spares.def --routed $(ECO_TOP)/route_changed.def \
	  --nets $(ECO_TOP)/changed_nets.txt --out $(ECO_TOP)/metal_in.def
	$(eco_environment) STAGE=metal ECO_DEF=$(ECO_TOP)/metal_in.def \
	  $(call run_layout,eco/read_routed.tcl,$(ECO_TOP)/metal.log) || { tail -30 $(ECO_TOP)/metal.log; exit 1; }

ECO_LAST_STAGE = metal
else
# the inputs whose logic changed, and the new logic behind them, from the two synthesized netlists
$(ECO_DIR)/cone.hash: $(ECO_DIR)/synth/prstx.v $(BUILD)/prstx/synth/prstx.v FORCE
	@$(call write_hash,$@,$(ECO_DIR)/synth/prstx.v $(BUILD)/prstx/synth/prstx.v eco/cone.py $(prstx_SYNTHESIS_INPUTS),)

$(ECO_DIR)/cone/edits.tcl: $(ECO_DIR)/cone.hash
	@mkdir -p $(ECO_DIR)/cone
	$(PYTHON) eco/cone.py --before $(BUILD)/prstx/synth/prstx.v --after $(ECO_DIR)/synth/prstx.v \
	  --libraries $(ECO_DIR)/synth/libraries.txt --out $@ --report $(ECO_DIR)/cone/report.txt

eco-cone: $(ECO_DIR)/cone/edits.tcl

$(ECO_TOP)/functional.hash: $(ECO_DIR)/cone/edits.tcl $(TOP_FINAL)/prstx.gds FORCE
	@$(call write_hash,$@,$(ECO_DIR)/cone/edits.tcl $(ECO_START) $(BUILD)/prstx/eco.spef eco/functional.tcl \
	  $(call FLOW_COMMON,prstx),)

$(ECO_TOP)/functional.odb: $(ECO_TOP)/functional.hash | $(ECO_TREE)/prstx_lane
	$(eco_environment) STAGE=functional ECO_START=$(ECO_START) ECO_START_SPEF=$(BUILD)/prstx/eco.spef \
	  ECO_EDITS=$(ECO_DIR)/cone/edits.tcl \
	  $(call run_layout,eco/functional.tcl,$(ECO_TOP)/functional.log) || { tail -30 $(ECO_TOP)/functional.log; exit 1; }

$(ECO_TOP)/fill.hash: $(ECO_TOP)/functional.odb FORCE
	@$(call write_hash,$@,$< $(FLOW_DIR)/fill.tcl $(call FLOW_COMMON,prstx),)

$(ECO_TOP)/fill.odb: $(ECO_TOP)/fill.hash
	$(eco_environment) STAGE=fill PREVIOUS_STAGE=functional \
	  $(call run_layout,$(FLOW_DIR)/fill.tcl,$(ECO_TOP)/fill.log) || { tail -20 $(ECO_TOP)/fill.log; exit 1; }

.PHONY: eco-cone
ECO_LAST_STAGE = fill
endif

# DEF and netlists by the flow's own final stage, and the GDS
$(ECO_TOP)/final.hash: $(ECO_TOP)/$(ECO_LAST_STAGE).odb FORCE
	@$(call write_hash,$@,$< $(FLOW_DIR)/final.tcl $(call FLOW_COMMON,prstx),)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.hash
	$(eco_environment) STAGE=final PREVIOUS_STAGE=$(ECO_LAST_STAGE) \
	  $(call run_layout,$(FLOW_DIR)/final.tcl,$(ECO_TOP)/final.log) || { tail -20 $(ECO_TOP)/final.log; exit 1; }

$(ECO_TOP)/final/gds.hash: $(ECO_TOP)/final.odb FORCE
	@$(call write_hash,$@,$< $(FLOW_DIR)/gds.py $(prstx_BLOCK_GDS),)

$(ECO_TOP)/final/prstx.gds: $(ECO_TOP)/final/gds.hash $(prstx_BLOCK_GDS)
	LEVEL=prstx BUILD_DIR=$(ECO_TOP) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_GDS="$(prstx_BLOCK_GDS)" \
	  EMPTY_CELLS="$(prstx_EMPTY_CELLS)" $(LAYOUT_PYTHON) $(FLOW_DIR)/gds.py > $(ECO_TOP)/final/gds.log 2>&1 \
	  || { cat $(ECO_TOP)/final/gds.log; exit 1; }
	touch $(ECO_TOP)/final/gds.done

eco-route: $(ECO_TOP)/final/prstx.gds

.PHONY: eco-route

# the final netlist of the change against the patched RTL: the whole netlist against the new synthesis with scan
# held off, then that synthesis against the source for the units that the patch changes, with the top's other
# units and the lanes as black boxes
ECO_PROOF_UNITS ?= prstx_run_control prstx_sync_control prstx_config_cdc prstx_update_register
ECO_PROOF_BOXES ?= prstx_top_clocks prstx_reset_control prstx_apb_regs prstx_combiner prstx_loop
prstx_eco_RTL = $(ECO_TOP_RTL)
prstx_eco_PROOF_UNITS = $(ECO_PROOF_UNITS)
prstx_eco_BLACKBOXES = $(prstx_BLACKBOXES) $(ECO_PROOF_BOXES)

$(ECO_DIR)/equivalence/pass: $(ECO_TOP)/final.odb $(ECO_DIR)/synth/prstx.v
	$(call stage_environment,prstx) BUILD_DIR=$(ECO_DIR) \
	  $(call run_equivalence,$(ECO_TOP)/final/prstx.v,$(ECO_DIR)/equivalence,prstx_eco)
	touch $@

eco-equivalence: $(ECO_DIR)/equivalence/pass

# a copy of the final netlist whose first used OAI21 spare is an AOI21 must fail the proof
ECO_MUTATED = $(ECO_DIR)/mutated/prstx.v
$(ECO_MUTATED): $(ECO_TOP)/final.odb
	@mkdir -p $(dir $@)
	spare=$$(awk -F, '$$2 == "OAI21" { print $$4; exit }' $(ECO_TOP)/spare_mapping.csv); \
	  test -n "$$spare" || { echo "eco-equivalence-fail: the change uses no OAI21 spare"; exit 1; }; \
	  sed "s/^ OAI21x1_ASAP7_75t_R $$spare / AOI21x1_ASAP7_75t_R $$spare /" $(ECO_TOP)/final/prstx.v > $@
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
eco_tree_make = $(MAKE) --no-print-directory BUILD=$(ECO_TREE) ECO_TREE_MODE=1 \
  TIMING_TOP_SIGNOFF=$(ECO_SIGNOFF) TIMING_LANE_SIGNOFF=$(ECO_LANE_SIGNOFF) \
  POWER_TOP_SIGNOFF=$(ECO_SIGNOFF) POWER_LANE_SIGNOFF=$(ECO_LANE_SIGNOFF) \
  SPARE_USED_prstx=$(ECO_TOP)/spare_mapping.csv

# the chains and the synthesized netlist that the layout started from are the release's
$(ECO_TOP)/stitch.log: $(BUILD)/prstx/stitch.odb
	mkdir -p $(ECO_TOP)
	cp $(BUILD)/prstx/stitch.log $@

$(ECO_TOP)/synth: | $(ECO_TREE)/prstx_lane
	mkdir -p $(ECO_TOP)
	ln -sfn ../../../prstx/synth $@

eco-tree: $(ECO_TOP)/final/prstx.gds $(ECO_TOP)/stitch.log $(ECO_TOP)/synth $(ECO_TREE)/prstx_lane

ECO_TREE_CHECKS = check-bumps check-sim check-sim-fail check-capture check-capture-fail check-spares-prstx \
  check-timing check-timing-fail check-power check-power-fail handoff-check cell-classes

eco-handoff: eco-tree
	$(eco_tree_make) handoff

$(addprefix eco-,$(ECO_TREE_CHECKS)): eco-%: eco-tree
	$(eco_tree_make) $*

# the noise scan of the changed top at both corners, with the extraction that the change wrote
eco-noise-scan: eco-tree
	$(eco_tree_make) NOISE_DIR=$(ECO_TREE)/noise noise-scan-prstx-SS noise-scan-prstx-FF
	$(eco_tree_make) NOISE_DIR=$(ECO_TREE)/noise NOISE_RUNS="prstx-SS prstx-FF" noise-summary

# the directed tests of the change in gate simulation: the ECO's final netlist with the lanes' routed netlists must
# pass, and release 1.4's must fail as its RTL does
eco-control-tests-gates: eco-tree
	$(MAKE) --no-print-directory control-tests-gates CONTROL_DIR=$(ECO_DIR)/control_gates \
	  CONTROL_NETLIST=$(ECO_TOP)/final/prstx.v CONTROL_LANE_NETLIST=$(LANE_FINAL)/prstx_lane.v

eco-control-tests-gates-fail: $(TOP_FINAL)/prstx.gds
	$(MAKE) --no-print-directory control-tests-gates CONTROL_DIR=$(ECO_DIR)/control_gates_release \
	  CONTROL_NETLIST=$(TOP_FINAL)/prstx.v CONTROL_LANE_NETLIST=$(LANE_FINAL)/prstx_lane.v CONTROL_EXPECT=fail

# the ECO's checks in two lists: those that read the sign-off run of the ECO follow it, and the rest run beside the
# release's checks
ECO_CHECKS_EARLY = eco-equivalence eco-equivalence-fail eco-spares-fail eco-violations-fail control-tests \
  control-tests-fail eco-control-tests-gates eco-control-tests-gates-fail control-reset-length control-core-reset \
  control-core-reset-release control-core-reset-fail eco-unit eco-unit-fail eco-check-sim eco-check-sim-fail \
  eco-check-capture eco-check-capture-fail eco-check-spares-prstx eco-check-spares-fail eco-check-bumps eco-cell-classes eco-handoff-check \
  eco-noise-scan
ECO_CHECKS_SIGNED = eco-check-timing eco-check-timing-fail eco-check-power eco-check-power-fail
ECO_CHECKS = $(ECO_CHECKS_EARLY) $(ECO_CHECKS_SIGNED)

.PHONY: eco-tree eco-handoff $(addprefix eco-,$(ECO_TREE_CHECKS)) eco-noise-scan eco-control-tests-gates \
  eco-control-tests-gates-fail

# picture of the routed ECO top
doc/figures/prstx_eco_routed.png: $(ECO_TOP)/final.odb
	mkdir -p doc/figures
	$(call stage_environment,prstx) BUILD_DIR=$(ECO_TOP) LAYOUT_DEF=$(ECO_TOP)/final.def PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/layout_picture.tcl

# small picture of the routed ECO top for the README
doc/figures/prstx_eco_small.png: $(ECO_TOP)/final.odb
	mkdir -p doc/figures
	$(call stage_environment,prstx) BUILD_DIR=$(ECO_TOP) LAYOUT_DEF=$(ECO_TOP)/final.def PICTURE=$@ \
	  PICTURE_RESOLUTION=0.35 QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit scripts/layout_picture.tcl

eco-figure: doc/figures/prstx_eco_routed.png doc/figures/prstx_eco_small.png

.PHONY: eco-figure

# the rebuilt base of the change against release 1.4: the top's final DEF and GDS and the lane's GDS
FROZEN_SUMS = eco/release_1_4.sha256
FROZEN_FAIL = $(BUILD)/frozen_fail

check-frozen-base: $(TOP_FINAL)/prstx.gds $(LANE_FINAL)/prstx_lane.gds
	cd $(BUILD) && sha256sum --strict -c $(abspath $(FROZEN_SUMS))

# bad input: the same files with one line more at the end of the top's DEF
check-frozen-base-fail: $(TOP_FINAL)/prstx.gds $(LANE_FINAL)/prstx_lane.gds
	rm -rf $(FROZEN_FAIL)
	mkdir -p $(FROZEN_FAIL)/prstx/final $(FROZEN_FAIL)/prstx_lane/final
	ln -s $(abspath $(TOP_FINAL))/prstx.gds $(FROZEN_FAIL)/prstx/final/prstx.gds
	ln -s $(abspath $(LANE_FINAL))/prstx_lane.gds $(FROZEN_FAIL)/prstx_lane/final/prstx_lane.gds
	{ cat $(TOP_FINAL)/prstx.def; echo "# edited"; } > $(FROZEN_FAIL)/prstx/final/prstx.def
	@if (cd $(FROZEN_FAIL) && sha256sum --strict -c $(abspath $(FROZEN_SUMS))) > $(FROZEN_FAIL)/check.log 2>&1; then \
	  echo "check-frozen-base-fail: an edited DEF passed"; exit 1; fi
	@grep -x "prstx/final/prstx.def: FAILED" $(FROZEN_FAIL)/check.log \
	  || { cat $(FROZEN_FAIL)/check.log; echo "check-frozen-base-fail: the check failed, but not on the DEF"; exit 1; }
	@echo "check-frozen-base-fail: the edited DEF failed"

.PHONY: check-frozen-base check-frozen-base-fail

# bad inputs of the spare mode: copies of the change that name a net the top lacks, ask for a function no cluster
# holds, and leave an AOI21 input on the wrong tie net; each must stop before the database is written
ECO_SPARES_FAIL = $(ECO_DIR)/spares_fail
eco_spares_fail_edit_net = s/A u_run._0263_ /A u_run.no_such_net /
eco_spares_fail_says_net = no net of that name is in the released top
eco_spares_fail_edit_function = s/function OR2 finding E1/function MAJ3 finding E1/
eco_spares_fail_says_function = no free spare of function MAJ3
eco_spares_fail_edit_tie = s/B low Y eco_push_address_n/B high Y eco_push_address_n/
eco_spares_fail_says_tie = is not on its cluster's high tie net

eco-spares-fail: $(TOP_FINAL)/prstx.gds
	@for case in net function tie; do \
	  rm -rf $(ECO_SPARES_FAIL)/$$case && mkdir -p $(ECO_SPARES_FAIL)/$$case; \
	  case $$case in net) edit='$(eco_spares_fail_edit_net)'; says="$(eco_spares_fail_says_net)";; \
	    function) edit='$(eco_spares_fail_edit_function)'; says="$(eco_spares_fail_says_function)";; \
	    tie) edit='$(eco_spares_fail_edit_tie)'; says="$(eco_spares_fail_says_tie)";; esac; \
	  sed "$$edit" $(ECO_CHANGE) > $(ECO_SPARES_FAIL)/$$case/change.tcl; \
	  ! cmp -s $(ECO_CHANGE) $(ECO_SPARES_FAIL)/$$case/change.tcl || { echo "eco-spares-fail: $$case edit matched nothing"; exit 1; }; \
	  if $(call stage_environment,prstx) BUILD_DIR=$(ECO_SPARES_FAIL)/$$case STAGE=spares ECO_START=$(ECO_START) \
	    ECO_CHANGE=$(ECO_SPARES_FAIL)/$$case/change.tcl \
	    $(call run_layout,eco/spares.tcl,$(ECO_SPARES_FAIL)/$$case/spares.log); then \
	    echo "eco-spares-fail: the $$case case ran through"; exit 1; fi; \
	  grep -q "$$says" $(ECO_SPARES_FAIL)/$$case/spares.log \
	    || { tail -5 $(ECO_SPARES_FAIL)/$$case/spares.log; echo "eco-spares-fail: the $$case case failed otherwise"; exit 1; }; \
	  test ! -e $(ECO_SPARES_FAIL)/$$case/spares.odb || { echo "eco-spares-fail: the $$case case wrote a database"; exit 1; }; \
	  echo "eco-spares-fail: the $$case case stopped: $$says"; \
	done

# the router's report with one violation more, on a changed net, must fail the scratch route's check
eco-violations-fail: $(ECO_TOP)/route_changed.def
	@mkdir -p $(ECO_SPARES_FAIL)
	{ cat $(ECO_TOP)/route_changed_drc.rpt; printf 'violation type: Short\n\tsrcs: net:%s net:%s\n' \
	  $$(head -1 $(ECO_TOP)/changed_nets.txt) VSS; } > $(ECO_SPARES_FAIL)/route_changed_drc.rpt
	@if $(PYTHON) eco/changed_violations.py --report $(ECO_SPARES_FAIL)/route_changed_drc.rpt \
	  --nets $(ECO_TOP)/changed_nets.txt > $(ECO_SPARES_FAIL)/violations.log 2>&1; then \
	  echo "eco-violations-fail: a violation on a changed net passed"; exit 1; fi
	@grep -m1 "^FAIL line [0-9]*: Short on $$(head -1 $(ECO_TOP)/changed_nets.txt)$$" $(ECO_SPARES_FAIL)/violations.log \
	  || { cat $(ECO_SPARES_FAIL)/violations.log; echo "eco-violations-fail: failed otherwise"; exit 1; }

# the spare check on the ECO top must fail without the change's mapping, and with a mapping whose first gate names
# a cell that is no spare
eco-check-spares-fail: eco-tree
	@mkdir -p $(ECO_SPARES_FAIL)
	@if $(eco_tree_make) check-spares-prstx SPARE_USED_prstx= > $(ECO_SPARES_FAIL)/spares_unmapped.log 2>&1; then \
	  echo "eco-check-spares-fail: the ECO top passed without its mapping"; exit 1; fi
	@grep -m1 "^FAIL spare_[0-9]*_[a-z0-9_]*/Y drives net eco_" $(ECO_SPARES_FAIL)/spares_unmapped.log \
	  || { tail -5 $(ECO_SPARES_FAIL)/spares_unmapped.log; echo "eco-check-spares-fail: failed otherwise"; exit 1; }
	@awk -F, -v OFS=, 'NR == 2 { $$4 = "u_run.reading$$_SDFF_PP0_" } { print }' $(ECO_TOP)/spare_mapping.csv \
	  > $(ECO_SPARES_FAIL)/mapping_not_spare.csv
	@if $(eco_tree_make) check-spares-prstx SPARE_USED_prstx=$(ECO_SPARES_FAIL)/mapping_not_spare.csv \
	  > $(ECO_SPARES_FAIL)/spares_not_spare.log 2>&1; then \
	  echo "eco-check-spares-fail: a mapping onto a register passed"; exit 1; fi
	@grep -m1 "^FAIL change gate eco_[a-z_]* names u_run.reading" $(ECO_SPARES_FAIL)/spares_not_spare.log \
	  || { tail -5 $(ECO_SPARES_FAIL)/spares_not_spare.log; echo "eco-check-spares-fail: failed otherwise"; exit 1; }
	@echo "eco-check-spares-fail: both bad inputs failed"

.PHONY: eco-spares-fail eco-violations-fail eco-check-spares-fail
