TIMING_MAKEFILE := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
FLOW_DIR ?= flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TIMING_DIR ?= $(BUILD)/timing_checks

include tools/timing.mk

# inputs: each level's sign-off run, or any folder with the same layout
TIMING_TOP_SIGNOFF ?= $(BUILD)/signoff/prstx
TIMING_LANE_SIGNOFF ?= $(BUILD)/signoff/prstx_lane
TIMING_SDC_DIR ?= constraints
TIMING_OUT ?= $(TIMING_DIR)/signoff
TIMING_MODES = func scan_shift

# environment of one flat session: $(1) mode, $(2) corner, $(3) report
timing_environment = LEVEL=prstx BUILD_DIR=$(BUILD)/prstx FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  LANE_VIEWS_DIR=$(BUILD)/prstx_lane/views \
  TOP_NETLIST=$(TIMING_TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(TIMING_TOP_SIGNOFF)/parasitics/$(2).spef \
  LANE_NETLIST=$(TIMING_LANE_SIGNOFF)/layout/final.v LANE_SPEF=$(TIMING_LANE_SIGNOFF)/parasitics/$(2).spef \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(TIMING_SDC_DIR)/prstx_$(1).sdc \
  LANE_SDCS=$(TIMING_SDC_DIR)/prstx_lane_$(1).sdc FLAT_REPORT=$(3)

# every session runs, and the check fails at the end if any did: $(1) script, $(2) name, $(3) mode and corner pairs,
# $(4) command that sums up the reports
define timing_sessions
@mkdir -p $(TIMING_OUT)
@failed=""; for pair in $(3); do \
  mode=$${pair%:*}; corner=$${pair#*:}; base=$(TIMING_OUT)/$(2)_$${mode}_$${corner}; \
  $(call timing_environment,$$mode,$$corner,$$base.txt) $(call run_timing_session,$(1),$$base.log) \
    || failed="$$failed $${mode}_$${corner}"; \
  grep -h '^FAIL\|: PASS$$\|: FAIL' $$base.log; \
done; \
$(4); \
test -z "$$failed" || { echo "$(2) failed:$$failed"; exit 1; }
endef

# worst slack by clock: setup at the slow corner and hold at the fast one
flat_summary = awk -F '\t' '$$1 == "slack" && ($$3 == "SS" && $$4 == "setup" || $$3 == "FF" && $$4 == "hold") \
  { value[$$5, $$2 " " $$4] = $$6; clocks[$$5] = 1 } \
  END { for (clock in clocks) printf "%-24s %12s %12s %12s %12s\n", clock, value[clock, "func setup"], \
  value[clock, "func hold"], value[clock, "scan_shift setup"], value[clock, "scan_shift hold"] }' \
  $(TIMING_OUT)/flat_timing_*.txt | sort > $(TIMING_OUT)/flat_timing.txt; \
  printf '%-24s %12s %12s %12s %12s\n' clock 'func setup' 'func hold' 'shift setup' 'shift hold'; \
  cat $(TIMING_OUT)/flat_timing.txt

# each mode and corner in a session of its own
check-flat-timing:
	$(call timing_sessions,scripts/flat_timing.tcl,flat_timing,func:SS func:FF scan_shift:SS scan_shift:FF,$(flat_summary))

# insertion and skew from the top's clk_core pin at every corner of the views, each held to the limits
CLOCK_TREE_SESSIONS ?= $(foreach corner,SS TT FF,func:$(corner) scan_shift:$(corner))
check-clock-tree:
	$(call timing_sessions,scripts/clock_tree_figures.tcl,clock_tree,$(CLOCK_TREE_SESSIONS),\
	  cat $(foreach session,$(subst :,_,$(CLOCK_TREE_SESSIONS)),$(TIMING_OUT)/clock_tree_$(session).txt))

# slew at every clock pin, where the constraints limit it
check-clock-slew:
	$(call timing_sessions,scripts/clock_pin_slew.tcl,clock_slew,$(foreach mode,$(TIMING_MODES),$(mode):SS $(mode):TT $(mode):FF),true)

check-timing: check-flat-timing check-clock-tree check-clock-slew

# the top from a stage of its own flow, in the layout of a sign-off run, for work before its sign-off run;
# a placed stage gets wires estimated from placement, a routed one its own extraction
TIMING_TOP_STAGE ?= route
TIMING_STAGE_DIR = $(TIMING_DIR)/$(TIMING_TOP_STAGE)
timing_stage_spef = $(wildcard $(BUILD)/prstx/$(TIMING_TOP_STAGE).spef)
timing-top-stage: $(BUILD)/prstx/$(TIMING_TOP_STAGE).def
	@mkdir -p $(TIMING_STAGE_DIR)/layout $(TIMING_STAGE_DIR)/parasitics
	LEVEL=prstx BUILD_DIR=$(BUILD)/prstx FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LANE_VIEWS_DIR=$(BUILD)/prstx_lane/views LAYOUT_DEF=$< OUT_DIR=$(TIMING_STAGE_DIR) \
	  $(if $(timing_stage_spef),LAYOUT_SPEF=$(timing_stage_spef)) \
	  $(call run_timing_session,scripts/flat_top_layout.tcl,$(TIMING_STAGE_DIR)/export.log) \
	  || { tail -20 $(TIMING_STAGE_DIR)/export.log; exit 1; }
	mv $(TIMING_STAGE_DIR)/prstx.v $(TIMING_STAGE_DIR)/layout/final.v
	for corner in SS TT FF; do \
	  cp $(or $(timing_stage_spef),$(TIMING_STAGE_DIR)/prstx.spef) $(TIMING_STAGE_DIR)/parasitics/$$corner.spef; \
	done

# each check once on a bad input, where it must fail for the stated reason
TIMING_BAD = $(TIMING_DIR)/bad
timing_expect_failure = { $(MAKE) --no-print-directory -f $(TIMING_MAKEFILE) $(1) \
  TIMING_OUT=$(TIMING_BAD)/$(2) $(3) > $(TIMING_BAD)/$(2).log 2>&1 \
  && { echo "$(2): the check passed on a bad input"; exit 1; } \
  || grep -q '$(strip $(4))' $(TIMING_BAD)/$(2)/*.log $(TIMING_BAD)/$(2).log \
  || { echo "$(2): failed, but not for the reason expected ($(strip $(4)))"; tail -5 $(TIMING_BAD)/$(2).log; exit 1; }; \
  echo "$(2): failed as expected ($(strip $(4)))"; }

TIMING_BAD_INPUTS = $(TIMING_BAD)/inputs
check-timing-fail:
	@rm -rf $(TIMING_BAD) && mkdir -p $(TIMING_BAD_INPUTS)
	@$(call timing_expect_failure,check-flat-timing,missing,TIMING_TOP_SIGNOFF=$(TIMING_BAD_INPUTS)/none,FAIL missing input)
	for lane in scaled cut; do \
	  mkdir -p $(TIMING_BAD_INPUTS)/$$lane/layout $(TIMING_BAD_INPUTS)/$$lane/parasitics; \
	  ln -s $(abspath $(TIMING_LANE_SIGNOFF))/layout/final.v $(TIMING_BAD_INPUTS)/$$lane/layout/final.v; \
	done
	for corner in SS FF; do \
	  awk '/^\*RES/ { resistors = 1; print; next } /^\*END/ { resistors = 0 } \
	    resistors && NF == 4 { $$4 = $$4 * 50 } { print }' $(TIMING_LANE_SIGNOFF)/parasitics/$$corner.spef \
	    > $(TIMING_BAD_INPUTS)/scaled/parasitics/$$corner.spef; \
	  head -n 200000 $(TIMING_LANE_SIGNOFF)/parasitics/$$corner.spef > $(TIMING_BAD_INPUTS)/cut/parasitics/$$corner.spef; \
	done
	@$(call timing_expect_failure,check-flat-timing,resistors,TIMING_LANE_SIGNOFF=$(TIMING_BAD_INPUTS)/scaled,FAIL setup slack)
	@$(call timing_expect_failure,check-clock-tree,clock_resistors,TIMING_LANE_SIGNOFF=$(TIMING_BAD_INPUTS)/scaled,\
	  FAIL clk_core insertion)
	@$(call timing_expect_failure,check-flat-timing,cut,TIMING_LANE_SIGNOFF=$(TIMING_BAD_INPUTS)/cut,FAIL u_lane0 parasitics)
	mkdir -p $(TIMING_BAD_INPUTS)/unbound $(TIMING_BAD_INPUTS)/slew
	for mode in $(TIMING_MODES); do \
	  printf 'source $(TIMING_SDC_DIR)/prstx_%s.sdc\nset_false_path -to [get_pins u_lane0/no_such_pin]\n' $$mode \
	    > $(TIMING_BAD_INPUTS)/unbound/prstx_$$mode.sdc; \
	  printf 'source $(TIMING_SDC_DIR)/prstx_%s.sdc\nset_max_transition 20 -clock_path [all_clocks]\n' $$mode \
	    > $(TIMING_BAD_INPUTS)/slew/prstx_$$mode.sdc; \
	  cp $(TIMING_SDC_DIR)/prstx_lane_$$mode.sdc $(TIMING_BAD_INPUTS)/unbound/; \
	  cp $(TIMING_SDC_DIR)/prstx_lane_$$mode.sdc $(TIMING_BAD_INPUTS)/slew/; \
	done
	@$(call timing_expect_failure,check-flat-timing,unbound,TIMING_SDC_DIR=$(TIMING_BAD_INPUTS)/unbound,FAIL constraints)
	@$(call timing_expect_failure,check-clock-slew,slew,TIMING_SDC_DIR=$(TIMING_BAD_INPUTS)/slew,\
	  clock pins over the clock-path slew limit)
	@echo "timing checks: each failed on its bad input"

.PHONY: check-timing check-flat-timing check-clock-tree check-clock-slew check-timing-fail timing-top-stage
