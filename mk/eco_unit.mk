ECO_UNIT_DIR ?= $(BUILD)/eco_unit
ECO_UNIT_RTL = $(abspath $(CONTROL_RTL_DIR))
ECO_UNIT_SEEDS = 1 2 3

# the clock bench and the update register's bench on the patched copy, under the rules of release 1.5
eco-unit: $(CONTROL_PATCHED)
	BUILD_DIR=$(abspath $(ECO_UNIT_DIR))/clocks RTL_DIR=$(ECO_UNIT_RTL) RELEASE=1.5 \
	  bash tests/unit/clocks/run.sh $(ECO_UNIT_SEEDS)
	$(MAKE) --no-print-directory -C tests/unit/top update BUILD=$(abspath $(ECO_UNIT_DIR))/top \
	  UPDATE_REGISTER=$(ECO_UNIT_RTL)/top/prstx_update_register.sv UPDATE_RELEASE=1.5 UPDATE_CASES="meet disarm"

# $(1) run name, $(2) RTL directory, $(3) release of the rules, $(4) error that every seed must give
eco_clocks_must_fail = out=$(abspath $(ECO_UNIT_DIR))/fail/clocks_$(1); mkdir -p $$out; \
  BUILD_DIR=$$out RTL_DIR=$(2) RELEASE=$(3) bash tests/unit/clocks/run.sh $(ECO_UNIT_SEEDS) > $$out.log 2>&1; \
  bad=""; \
  for seed in $(ECO_UNIT_SEEDS); do \
    log=$$out/design/seed$$seed.log; \
    if [ ! -s $$log ] || ! grep -q "^UNIT FAIL" $$log || ! grep -q "^ERROR at edge [0-9]*: $(4)" $$log; then \
      bad="$$bad $$seed"; fi; \
  done; \
  if [ -n "$$bad" ]; then \
    echo "clocks_$(1): did not fail as it must on seeds$$bad (no '$(4)'), log $$out.log"; false; \
  else \
    echo "clocks_$(1): fails as it must on seeds $(ECO_UNIT_SEEDS)"; \
    for seed in $(ECO_UNIT_SEEDS); do \
      echo "  seed $$seed: $$(grep -m 1 "^ERROR at edge [0-9]*: $(4)" $$out/design/seed$$seed.log)"; done; \
  fi

# $(1) run name, $(2) update register source, $(3) release of the rules; case meet must pass and case disarm fail
eco_update_must_fail = out=$(abspath $(ECO_UNIT_DIR))/fail/top_$(1); rm -rf $$out/update_meet $$out/update_disarm; \
  mkdir -p $$out; \
  if $(MAKE) --no-print-directory -C tests/unit/top update BUILD=$$out UPDATE_REGISTER=$(2) UPDATE_RELEASE=$(3) \
    UPDATE_CASES="meet disarm" > $$out.log 2>&1; then \
    echo "top_$(1): passed, log $$out.log"; false; \
  elif ! grep -q "^BENCH PASS" $$out/update_meet/run.log 2>/dev/null; then \
    echo "top_$(1): case meet did not pass, log $$out.log"; false; \
  elif ! grep -q "^BENCH FAIL" $$out/update_disarm/run.log 2>/dev/null \
    || ! grep -q "^cycle [0-9]*: got" $$out/update_disarm/run.log; then \
    echo "top_$(1): case disarm did not fail on a compared register, log $$out.log"; false; \
  else \
    echo "top_$(1): fails as it must, case meet passes and case disarm gives $$(grep "^BENCH FAIL" \
      $$out/update_disarm/run.log | sed 's/BENCH FAIL //'), the first:"; \
    echo "  $$(grep -m 1 "^cycle [0-9]*: got" $$out/update_disarm/run.log | cut -c 1-60)..."; \
  fi

# each bench must fail on the RTL of the other release: the patched copy under release 1.4's rules, and rtl/ under
# release 1.5's
eco-unit-fail: $(CONTROL_PATCHED)
	@failed=0; \
	$(call eco_clocks_must_fail,patched_rules_1_4,$(ECO_UNIT_RTL),1.4,an out-of-phase sync while running set no error) \
	  || failed=1; \
	$(call eco_clocks_must_fail,release_rules_1_5,$(CURDIR)/rtl,1.5,unexpected sync error) || failed=1; \
	$(call eco_update_must_fail,patched_rules_1_4,$(ECO_UNIT_RTL)/top/prstx_update_register.sv,1.4) || failed=1; \
	$(call eco_update_must_fail,release_rules_1_5,$(CURDIR)/rtl/top/prstx_update_register.sv,1.5) || failed=1; \
	exit $$failed

.PHONY: eco-unit eco-unit-fail
