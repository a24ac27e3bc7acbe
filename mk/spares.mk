SPARES_DIR ?= $(BUILD)/spares
SPARE_SHARE = 1 2
SPARE_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

# spare cells of a layout: $(1) level, $(2) DEF, $(3) stitch log; a level changed on its spares names the
# change's mapping in SPARE_USED_level
check_spares = LANE_VIEWS_DIR=$(BUILD)/prstx_lane/views $(PYTHON) scripts/check_spares.py --def $(2) \
  --settings $(FLOW_DIR)/settings/$(1).tcl --platform $(PLATFORM_DIR) $(addprefix --lef ,$(SPARE_LEFS)) \
  --stitch-log $(3) --share $(SPARE_SHARE) $(addprefix --used ,$(SPARE_USED_$(1)))

# these checks read built layouts and never build one
spare_input = test -f $(1) || { echo "check-spares: $(1) is missing, build that layout first"; exit 1; }

define spare_checks
check-spares-$(1):
	@$$(call spare_input,$(BUILD)/$(1)/final.def)
	@$$(call spare_input,$(BUILD)/$(1)/stitch.log)
	$$(call check_spares,$(1),$(BUILD)/$(1)/final.def,$(BUILD)/$(1)/stitch.log) --list $(BUILD)/$(1)/spares.csv

check-spares-placed-$(1):
	@$$(call spare_input,$(BUILD)/$(1)/detail.def)
	@$$(call spare_input,$(BUILD)/$(1)/stitch.log)
	$$(call check_spares,$(1),$(BUILD)/$(1)/detail.def,$(BUILD)/$(1)/stitch.log)
endef
$(foreach level,prstx_lane prstx,$(eval $(call spare_checks,$(level))))

# the list of a routed level's spares for the hand-off set, written only when the check passes
$(BUILD)/%/spares.csv: $(BUILD)/%/final.odb
	$(call check_spares,$*,$(BUILD)/$*/final.def,$(BUILD)/$*/stitch.log) --list $@ > $(BUILD)/$*/check_spares.log 2>&1 \
	  || { cat $(BUILD)/$*/check_spares.log; exit 1; }

# bad inputs, edited copies of the lane's layout and stitch log
SPARE_BAD = $(SPARES_DIR)/bad
SPARE_BAD_LEVEL = prstx_lane
SPARE_BAD_STAGE ?= final
SPARE_SOURCE = $(BUILD)/$(SPARE_BAD_LEVEL)/$(SPARE_BAD_STAGE).def
SPARE_LOG = $(BUILD)/$(SPARE_BAD_LEVEL)/stitch.log

# an edit that adds or removes cells or nets also sets the counts of their sections
spare_recount = awk 'FNR == NR { if ($$1 == "COMPONENTS" || $$1 == "NETS") section = $$1; \
  else if ($$1 == "END") section = ""; else if (section != "" && $$1 == "-") count[section]++; next } \
  ($$1 == "COMPONENTS" || $$1 == "NETS") && $$3 == ";" { $$0 = $$1 " " (count[$$1] + 0) " ;" } { print }' $(1) $(1) > $(2)

SPARE_DEF_EDIT_output = -e 's/^\(    - run \)/\1( spare_01_invx2_0 Y ) /'
SPARE_FAULT_output = ^FAIL spare_01_invx2_0/Y drives net run,

SPARE_DEF_EDIT_input = -e 's/ ( spare_01_nand2x1_0 A )//'
SPARE_FAULT_input = ^FAIL spare_01_nand2x1_0/A is not connected, planned on spare_01_high

# the flop's D leaves its tie net for the first net that reaches a scan input
SPARE_DEF_EDIT_chain = -e 's/ ( spare_01_dffhqnx1_0 D )//' -e '0,/ SI )/s/ SI )/ SI ) ( spare_01_dffhqnx1_0 D )/'
SPARE_FAULT_chain = ^FAIL spare_01_dffhqnx1_0/D is on scan chain net

SPARE_LOG_EDIT_chain_log = -e '/^stitch: chain 0 /a stitch: chain 0 spare_01_dffhqnx1_0'
SPARE_FAULT_chain_log = ^FAIL stitch log line [0-9]+ names spare_01_dffhqnx1_0

SPARE_DEF_EDIT_cluster = -e '/^    - spare_02_\(low\|high\) /{:a' -e '/;$$/!{N;ba' -e '}' -e 'd' -e '}' -e '/^    - spare_02_/d'
SPARE_FAULT_cluster = ^FAIL cluster spare_02 is missing

# spare_04 covers the lane's south-east corner, and every cell of it goes to the south-west one
SPARE_DEF_EDIT_moved = -e '/^    - spare_04_/s/( [0-9]* [0-9]* )/( 1080 1080 )/'
SPARE_FAULT_moved = ^FAIL [0-9]+ of [0-9]+ registers are farther than

# one tie cell of spare_00 leaves its cluster for the lane's south-west corner
SPARE_DEF_EDIT_spread = -e '/^    - spare_00_tie_low /s/( [0-9]* [0-9]* )/( 1080 1080 )/'
SPARE_FAULT_spread = ^FAIL spare_00_tie_low lies [0-9.]+ um from the centre of spare_00

SPARE_DEF_EDIT_other_tie = -e 's/ ( spare_01_nor2x1_0 A )//' -e 's/^\(    - spare_02_low \)/\1( spare_01_nor2x1_0 A ) /'
SPARE_FAULT_other_tie = ^FAIL tie net spare_02_low reaches spare_01_nor2x1_0/A outside cluster spare_02

SPARE_DEF_EDIT_level = -e 's/ ( spare_01_nand2x1_1 B )//' -e 's/^\(    - spare_01_low \)/\1( spare_01_nand2x1_1 B ) /'
SPARE_FAULT_level = ^FAIL spare_01_nand2x1_1/B is on net spare_01_low, planned on spare_01_high

SPARE_DEF_EDIT_tie = -e '/^    - spare_01_tie_high /d' -e 's/ ( spare_01_tie_high H )//'
SPARE_FAULT_tie = ^FAIL tie cell spare_01_tie_high is missing

SPARE_DEF_EDIT_mix = -e 's/^\(    - spare_01_bufx4_0 \)BUFx4_ASAP7_75t_R /\1BUFx2_ASAP7_75t_R /'
SPARE_FAULT_mix = ^FAIL cluster spare_01 differs from the plan: spare_01_bufx4_0 is BUFx2_ASAP7_75t_R

SPARE_OPTIONS_share = --share 0.1 0.2
SPARE_FAULT_share = ^FAIL spare cells are [0-9.]+ % of the placed cells, outside 0.1 % to 0.2 %

SPARE_DEF_EDIT_line = -e '/^COMPONENTS /a\    - spare_99_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED 1080 1080 N ;'
SPARE_FAULT_line = ^FAIL component spare_99_nand2x1_0 at line [0-9]+ has a placement that cannot be parsed

SPARE_DEF_EDIT_section = -e '/^NETS /,/^END NETS/d'
SPARE_FAULT_section = ^FAIL \S+ has no NETS section

SPARE_OPTIONS_file = --stitch-log $(SPARE_BAD)/absent.log
SPARE_FAULT_file = ^FAIL cannot read stitch log

SPARE_BAD_CASES = output input chain chain_log cluster moved spread other_tie level tie mix share line section file

spares-bad-reference:
	@$(call spare_input,$(SPARE_SOURCE))
	@$(call spare_input,$(SPARE_LOG))
	@mkdir -p $(SPARE_BAD)
	@$(call check_spares,$(SPARE_BAD_LEVEL),$(SPARE_SOURCE),$(SPARE_LOG)) > $(SPARE_BAD)/reference.out 2>&1 || true
	@echo "unedited $(SPARE_SOURCE): $$(tail -1 $(SPARE_BAD)/reference.out)"

# a case must fail with its own fault, which the unedited layout must not show
check-spares-fail-%: spares-bad-reference
	@def=$(SPARE_SOURCE); log=$(SPARE_LOG); \
	$(if $(SPARE_DEF_EDIT_$*),def=$(SPARE_BAD)/$*.def; \
	  sed $(SPARE_DEF_EDIT_$*) $(SPARE_SOURCE) > $(SPARE_BAD)/$*.edited || exit 1; \
	  $(call spare_recount,$(SPARE_BAD)/$*.edited,$$def) && rm $(SPARE_BAD)/$*.edited || exit 1; \
	  ! cmp -s $(SPARE_SOURCE) $$def || { echo "$*: the edit left the DEF as it was"; exit 1; };) \
	$(if $(SPARE_LOG_EDIT_$*),log=$(SPARE_BAD)/$*.log; \
	  sed $(SPARE_LOG_EDIT_$*) $(SPARE_LOG) > $$log || exit 1; \
	  ! cmp -s $(SPARE_LOG) $$log || { echo "$*: the edit left the stitch log as it was"; exit 1; };) \
	if $(call check_spares,$(SPARE_BAD_LEVEL),$$def,$$log) $(SPARE_OPTIONS_$*) > $(SPARE_BAD)/$*.out 2>&1; then \
	  echo "$*: the check passed on a bad input"; exit 1; fi; \
	grep -Eq '$(SPARE_FAULT_$*)' $(SPARE_BAD)/$*.out \
	  || { echo "$*: the check failed, but not on $(SPARE_FAULT_$*)"; grep FAIL $(SPARE_BAD)/$*.out; exit 1; }; \
	! grep -Eq '$(SPARE_FAULT_$*)' $(SPARE_BAD)/reference.out \
	  || { echo "$*: the unedited layout fails on $(SPARE_FAULT_$*) too"; exit 1; }; \
	echo "$*: failed as expected, $$(grep -Em 1 '$(SPARE_FAULT_$*)' $(SPARE_BAD)/$*.out)"

check-spares-fail: $(addprefix check-spares-fail-,$(SPARE_BAD_CASES))
	@echo "check-spares-fail: each of the $(words $(SPARE_BAD_CASES)) bad inputs failed"

.PHONY: spares-bad-reference check-spares-fail $(foreach level,prstx_lane prstx,check-spares-$(level) check-spares-placed-$(level))
