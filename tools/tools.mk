SYNTHESIS_THREADS ?= 4
LAYOUT_THREADS ?= 8
EQUIVALENCE_THREADS ?= 8
SYNTHESIS_EFFORT ?= medium
EQUIVALENCE_WALL ?= 900

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# synthesis, with the reference for the equivalence check, in folder $(1)
run_synthesis = SYNTH_DIR=$(1) SYNTH_THREADS=$(SYNTHESIS_THREADS) SYNTH_EFFORT=$(SYNTHESIS_EFFORT) \
  gatesyn --run-record $(1)/synth.json $(TOOLS_DIR)synth.tcl > $(1)/synth.log 2>&1

# one layout stage: $(1) script, $(2) log
run_layout = STAGE_SCRIPT=$(1) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(TOOLS_DIR)launch.tcl > $(2) 2>&1

# the layout stages that CI holds to its checks
run_checked_layout = RUN_CHECKS="timed" STAGE_SCRIPT=$(1) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit \
  --run-record $(basename $(2)).json $(TOOLS_DIR)launch.tcl > $(2) 2>&1

# equivalence of netlist $(1) of level $(3), unit by unit, in folder $(2)
prstx_lane_EQUIVALENCE_CLOCKS = clk_core
prstx_EQUIVALENCE_CLOCKS = clk_core pclk
prstx_eco_EQUIVALENCE_CLOCKS = $(prstx_EQUIVALENCE_CLOCKS)
run_equivalence = EQUIVALENCE_CLOCKS="$($(3)_EQUIVALENCE_CLOCKS)" EQUIVALENCE_FLAT="$($(3)_PROOF_FLAT)" EQUIVALENCE_UNITS="$($(3)_PROOF_UNITS)" \
  EQUIVALENCE_CUTS="$($(3)_PROOF_CUTS)" EQUIVALENCE_PARAMETERS="$($(3)_PROOF_PARAMETERS)" EQUIVALENCE_BOXES="$($(3)_BLACKBOXES)" RTL_FILES="$($(3)_RTL)" \
  $(TOOLS_DIR)equivalence.sh $(1) $(2) $(EQUIVALENCE_THREADS) $(EQUIVALENCE_WALL)
