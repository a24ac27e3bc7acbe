BUILD ?= build
PYTHON ?= python3
SIGNOFF_CORES ?= 8
export PYTHONPATH := $(CURDIR)/model

include mk/bench.mk
include mk/flow.mk
include mk/spares.mk
include tools/sim.mk
include mk/eco.mk
include mk/handoff.mk
include mk/handoff_supply.mk
include mk/handoff_scan.mk
include mk/sim_checks.mk
include mk/timing_checks.mk
include mk/sram_hold.mk
include mk/power_checks.mk
include mk/signoff.mk
include mk/neighbour.mk
include mk/noise.mk
include mk/capture.mk
include mk/control_tests.mk
include mk/control_reset_tests.mk
include mk/findings.mk
include mk/crossing_tests.mk
include mk/mutant_tests.mk

UNIT_BENCHES = lane_front lane_back lane loop apb clocks top neighbour side_by_side

# test command of the repository, run by CI
test: ci

# the directed tests of the findings, each seen failing on its finding's copy of the RTL
CONTROL_CI = $(FINDING_TESTS)

# simulations and the sign-off and layout runs go side by side on 15 cores: unit benches three at a time on two
# threads each, then the findings' tests two at a time, beside sign-off runs and layout on six
ci:
	$(MAKE) lock model-check
	$(MAKE) -j 2 ci-simulation ci-layout
	@echo "ci: every check passed"

ci-simulation:
	$(MAKE) -j 3 unit
	$(MAKE) -j 2 $(CONTROL_CI) CONTROL_THREADS=2 CROSSING_THREADS=2

ci-layout:
	$(MAKE) signoff-function ci-flow signoff-early LANE_VIEW_STAGE=detail SIGNOFF_CORES=6 LAYOUT_THREADS=6

lock:
	signoff lock

# the model's noise figure and the committed cases against a fresh generation
model-check:
	$(PYTHON) model/noise.py
	$(PYTHON) tests/gen_cases.py
	git diff --exit-code --stat tests/cases

unit: $(addprefix unit-,$(UNIT_BENCHES))

unit-%:
	bash tests/unit/$*/run.sh

unit-loop:
	$(PYTHON) tests/unit/loop/run.py

unit-top:
	$(MAKE) -C tests/unit/top BUILD=$(abspath $(BUILD))/top_control/unit

unit-side_by_side:
	BUILD_DIR=$(abspath $(BUILD))/side_by_side/unit bash tests/unit/side_by_side/run.sh

# coverage since RTL freeze, and the mutants of each level; the top's draw over every module of both levels
signoff-function:
	signoff run signoff/prstx_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_prstx_lane
	signoff run signoff/prstx.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_prstx

# in CI the top is placed on the placed lane's views, so that its constraints and taps are judged on a stitched and
# legalized layout
signoff-early: prstx_lane-stitch prstx-detail check-floorplan-prstx
	signoff run signoff/prstx_lane.toml -j $(SIGNOFF_CORES) --early $(BUILD)/prstx_lane/stitch.def --out $(BUILD)/signoff/early_prstx_lane
	signoff run signoff/prstx.toml -j $(SIGNOFF_CORES) --early $(BUILD)/prstx/detail.def --out $(BUILD)/signoff/early_prstx

.PHONY: test ci ci-simulation ci-layout lock model-check unit unit-loop unit-top unit-side_by_side signoff-function signoff-early
