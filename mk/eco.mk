ECO_BUILD ?= $(BUILD)/eco
ECO_THREADS ?= 4

# copies of the flow files, so that a case can change them
$(ECO_BUILD)/flow/settings/%.tcl: flow/settings/%.tcl
	mkdir -p $(dir $@)
	cat $^ > $@

$(ECO_BUILD)/flow/common.tcl: flow/common.tcl
	mkdir -p $(dir $@)
	cp $< $@

ECO_FLOW = $(ECO_BUILD)/flow/common.tcl $(ECO_BUILD)/flow/settings/prstx_lane.tcl $(ECO_BUILD)/flow/settings/prstx.tcl

# hold uncertainty raised from 8 to 22 ps, which fails 33 endpoints of the routed lane at the fast corner
$(ECO_BUILD)/constraints/%_hold.sdc: constraints/%_func.sdc
	mkdir -p $(dir $@)
	sed 's/-hold 8 /-hold 22 /' $< > $@
	! cmp -s $< $@

# a fresh copy of level $(2)'s routed database and its extraction for case $(1)
define copy_eco_input
test -f $(BUILD)/$(2)/route.odb -a -f $(BUILD)/$(2)/route.spef || { echo "eco: no routed $(2) in $(BUILD)/$(2)"; exit 1; }
rm -rf $(ECO_BUILD)/$(1)
mkdir -p $(ECO_BUILD)/$(1)
cp $(BUILD)/$(2)/route.odb $(BUILD)/$(2)/route.spef $(ECO_BUILD)/$(1)/
endef

# the stage on case $(1) of level $(2) with constraints $(3) and flow folder $(4), timed
run_eco = start=$$(date +%s); \
  $(call stage_environment,$(2)) BUILD_DIR=$(ECO_BUILD)/$(1) FLOW_DIR=$(4) SDC_FILE=$(3) \
  STAGE=eco PREVIOUS_STAGE=route $(call run_layout,flow/eco.tcl,$(ECO_BUILD)/$(1)/eco.log); \
  status=$$?; echo "eco $(1): exit $$status after $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/$(1)/time.txt; \
  exit $$status

# a case that must fail: no database may be left for the next stage, and the reason must be the expected one
define expect_eco_failure
grep -q "exit [1-9]" $(ECO_BUILD)/$(1)/time.txt
test ! -e $(ECO_BUILD)/$(1)/eco.odb
grep -q "$(2)" $(ECO_BUILD)/$(1)/eco.log
@echo "eco $(1): failed as expected"
endef

ECO_TARGETS = eco-lane eco-lane-hold eco-fail-extraction eco-fail-timing eco-fail-drc eco-top eco-top-hold
$(ECO_TARGETS): LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_TARGETS): $(ECO_FLOW)

# timing met, so nothing to repair
eco-lane:
	$(call copy_eco_input,lane,prstx_lane)
	$(call run_eco,lane,prstx_lane,$(prstx_lane_SDC),$(ECO_BUILD)/flow)
	cmp $(ECO_BUILD)/lane/route.odb $(ECO_BUILD)/lane/eco.odb
	cat $(ECO_BUILD)/lane/eco.rpt

# hold repair and incremental route, then fill and the final DEF of the result
eco-lane-hold: $(ECO_BUILD)/constraints/prstx_lane_hold.sdc
	$(call copy_eco_input,lane_hold,prstx_lane)
	$(call run_eco,lane_hold,prstx_lane,$<,$(ECO_BUILD)/flow)
	$(call stage_environment,prstx_lane) BUILD_DIR=$(ECO_BUILD)/lane_hold FLOW_DIR=$(ECO_BUILD)/flow SDC_FILE=$< \
	  STAGE=fill PREVIOUS_STAGE=eco $(call run_layout,$(FLOW_DIR)/fill.tcl,$(ECO_BUILD)/lane_hold/fill.log) \
	  || { tail -20 $(ECO_BUILD)/lane_hold/fill.log; exit 1; }
	$(call stage_environment,prstx_lane) BUILD_DIR=$(ECO_BUILD)/lane_hold FLOW_DIR=$(ECO_BUILD)/flow SDC_FILE=$< \
	  STAGE=final PREVIOUS_STAGE=fill $(call run_layout,$(FLOW_DIR)/final.tcl,$(ECO_BUILD)/lane_hold/final.log) \
	  || { tail -20 $(ECO_BUILD)/lane_hold/final.log; exit 1; }
	sed -n '1,/^wall time/p' $(ECO_BUILD)/lane_hold/eco.rpt

# the route stage's extraction is missing, so the database cannot be timed
eco-fail-extraction:
	$(call copy_eco_input,no_extraction,prstx_lane)
	rm $(ECO_BUILD)/no_extraction/route.spef
	-$(call run_eco,no_extraction,prstx_lane,$(prstx_lane_SDC),$(ECO_BUILD)/flow)
	$(call expect_eco_failure,no_extraction,cannot be timed)

# wires at half their extracted values hide a setup miss of 5 ps under 35 ps more setup uncertainty, so the slack
# after the new extraction must be seen to fall
eco-fail-timing: $(ECO_BUILD)/constraints/prstx_lane_hold.sdc
	perl -pe 's/-setup ([0-9.]+)/"-setup ".($$1 + 35)/e' $< > $(ECO_BUILD)/constraints/prstx_lane_tight.sdc
	$(call copy_eco_input,understated,prstx_lane)
	awk -v scale=0.5 '/^\*D_NET/ { $$3 *= scale } /^\*(CAP|RES)/ { section = 1 } /^\*(CONN|END)/ { section = 0 } \
	  section && /^[0-9]/ { $$NF *= scale } { print }' $(BUILD)/prstx_lane/route.spef > $(ECO_BUILD)/understated/route.spef
	-$(call run_eco,understated,prstx_lane,$(ECO_BUILD)/constraints/prstx_lane_tight.sdc,$(ECO_BUILD)/flow)
	$(call expect_eco_failure,understated,slow setup slack fell)

# routing held to M3 cannot close on the lane, which must end as router faults
eco-fail-drc: $(ECO_BUILD)/constraints/prstx_lane_hold.sdc
	mkdir -p $(ECO_BUILD)/flow_m3/settings
	cp $(ECO_BUILD)/flow/common.tcl $(ECO_BUILD)/flow_m3/
	{ cat $(ECO_BUILD)/flow/settings/prstx_lane.tcl; echo "set top_routing_layer M3"; } \
	  > $(ECO_BUILD)/flow_m3/settings/prstx_lane.tcl
	$(call copy_eco_input,routed_m3,prstx_lane)
	-$(call run_eco,routed_m3,prstx_lane,$<,$(ECO_BUILD)/flow_m3)
	$(call expect_eco_failure,routed_m3,the router leaves)

# the routed top, as it is and with the raised hold uncertainty
eco-top:
	$(call copy_eco_input,top,prstx)
	$(call run_eco,top,prstx,$(prstx_SDC),$(ECO_BUILD)/flow)
	cat $(ECO_BUILD)/top/eco.rpt

eco-top-hold: $(ECO_BUILD)/constraints/prstx_hold.sdc
	$(call copy_eco_input,top_hold,prstx)
	$(call run_eco,top_hold,prstx,$<,$(ECO_BUILD)/flow)
	sed -n '1,/^wall time/p' $(ECO_BUILD)/top_hold/eco.rpt

eco-test: eco-lane eco-lane-hold eco-fail-extraction eco-fail-timing eco-fail-drc

.PHONY: $(ECO_TARGETS) eco-test
