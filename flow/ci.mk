# Checks of every landing (make ci) and the full sign-off outside CI (make signoff)

.PHONY: ci model-check cases-check floorplan-check-% early-% signoff-function-% signoff signoff-%

# Steps of CI, in order; each runs even when an earlier one fails, and the summary counts them
CI_STEPS ?= tools-check model-check cases-check \
  cdeq_tile-final route-check-cdeq_tile floorplan-check-cdeq_tile slvt-check-cdeq_tile early-cdeq_tile \
  cdeq_tile-equiv scan-shift-cdeq_tile \
  cdeq_top-final route-check-cdeq_top hold-estimate-cdeq_top hold-cells-cdeq_top sources-check \
  floorplan-check-cdeq_top slvt-check-cdeq_top early-cdeq_top \
  cdeq_top-equiv scan-shift-cdeq_top reset-x-check-cdeq_top reg-port-bench keepout-test \
  cdeq_top128-final route-check-cdeq_top128 hold-estimate-cdeq_top128 hold-cells-cdeq_top128 \
  floorplan-check-cdeq_top128 slvt-check-cdeq_top128 early-cdeq_top128 \
  cdeq_top128-equiv scan-shift-cdeq_top128 reset-x-check-cdeq_top128 \
  signoff-function-cdeq_tile signoff-function-cdeq_top signoff-function-cdeq_top128 \
  signoff-function-cdeq_tile-1600 signoff-function-cdeq_top-1600 signoff-function-cdeq_top128-1600
CI_LOG_DIR := $(BUILD_DIR)/ci

ci:
	@mkdir -p $(CI_LOG_DIR)
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOG_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; missed="$$missed $$step"; \
	    tail -n 40 $(CI_LOG_DIR)/$$step.log; \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Reference model against itself and against the specification's worked example
model-check:
	python3 model/test_model.py
	python3 model/check_example.py --spec doc/spec.rst

# The committed test cases are the generator's output
cases-check:
	@rm -rf $(BUILD_DIR)/cases && mkdir -p $(BUILD_DIR)/cases
	python3 model/make_cases.py --out $(BUILD_DIR)/cases
	diff -r -q tests/cases $(BUILD_DIR)/cases

# Floorplan, pin, layer and scan targets on a placed DEF
# The derivative keeps the base's outline and pins, so its check reads the base's placed DEF too
FLOORPLAN_REFERENCE_cdeq_top128 := $(BUILD_DIR)/cdeq_top/3_place.def

floorplan-check-%: $(BUILD_DIR)/%/3_place.def $$(FLOORPLAN_REFERENCE_$$*)
	openroad -python -exit flow/checks/floorplan_check.py $* $< $(MACRO_LEFS_$*) \
	  $(if $(FLOORPLAN_REFERENCE_$*),--reference $(FLOORPLAN_REFERENCE_$*)) 2>&1 \
	  | grep -E '^(pass|open|FAIL)|passed' ; exit $${PIPESTATUS[0]}

# Constraints and taps of the placed layout, in every mode and corner
early-%: $(BUILD_DIR)/%/3_place.def
	signoff run signoff/$*.toml --early $< --out $(BUILD_DIR)/signoff/$*.early

# The bench on the RTL, with mutants
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
signoff-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD_DIR)/signoff/$*.function

# The bench at the 1.6 GHz grade's period, from its own design file; the RTL and its mutants are the same
SIGNOFF_FUNCTION_1600 ?= lock,design,bench
signoff-function-%-1600:
	signoff run signoff/$*-1600.toml --only $(SIGNOFF_FUNCTION_1600) --out $(BUILD_DIR)/signoff/$*-1600.function

# Every sign-off run, each grade's tile before its tops since a top needs its pass, then the project's own
# scripts, which read the runs' output in build/signoff at both grades. Everything is built to GDS first;
# the run continues past a failing step so that every result is seen.
SIGNOFF_RUNS := cdeq_tile cdeq_top cdeq_top128 cdeq_tile-1600 cdeq_top-1600 cdeq_top128-1600
PROJECT_CHECKS := $(foreach level,$(LEVELS),route-check-$(level) floorplan-check-$(level) slvt-check-$(level) \
  $(level)-equiv scan-shift-$(level)) hold-estimate hold-cells sources-check reset-x-check reg-port-bench \
  flat-timing glitch-estimate ir-budget clock-power power-compare handoff handoff-check

signoff: $(addsuffix -final,$(TOPS))
	@status=0; \
	for step in $(addprefix signoff-,$(SIGNOFF_RUNS)) $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "FAIL $$step"; }; \
	done; \
	exit $$status

# Each level's final configuration at each grade is its ECO's, which holds every check of the level's own
# configuration and adds the frozen start and the ECO's targets
SIGNOFF_CONFIG_cdeq_tile ?= cdeq_tile-eco
SIGNOFF_CONFIG_cdeq_top ?= cdeq_top-eco
SIGNOFF_CONFIG_cdeq_top128 ?= cdeq_top128-eco
SIGNOFF_CONFIG_cdeq_tile-1600 ?= cdeq_tile-1600
SIGNOFF_CONFIG_cdeq_top-1600 ?= cdeq_top-1600
SIGNOFF_CONFIG_cdeq_top128-1600 ?= cdeq_top128-1600
SIGNOFF_BUILD_cdeq_tile := cdeq_tile-final
SIGNOFF_BUILD_cdeq_top := cdeq_top-final
SIGNOFF_BUILD_cdeq_top128 := cdeq_top128-final
SIGNOFF_BUILD_cdeq_tile-1600 := cdeq_tile-final
SIGNOFF_BUILD_cdeq_top-1600 := cdeq_top-final
SIGNOFF_BUILD_cdeq_top128-1600 := cdeq_top128-final
SIGNOFF_FLAGS ?=

signoff-%: $$(SIGNOFF_BUILD_$$*)
	signoff run signoff/$(SIGNOFF_CONFIG_$*).toml --out $(BUILD_DIR)/signoff/$* $(SIGNOFF_FLAGS)

# The committed bump sources are the ones each top's floorplan writes; both tops' configurations read them
sources-check: $(foreach top,$(TOPS),$(BUILD_DIR)/$(top)/2_floorplan.odb)
	@for top in $(TOPS); do \
	  diff $(BUILD_DIR)/$$top/reports/power_sources.toml signoff/cdeq_top.sources.toml || exit 1; \
	  echo "$$top: bump sources as committed"; \
	done

# SLVT share of each level's placed cells
slvt-check-%: $(BUILD_DIR)/%/3_place.def
	python3 flow/checks/slvt_share.py $* $<

# A routed level's constraints, macros, supplies, nets, router check and slack
route-check-%: $(BUILD_DIR)/%/final.def
	@$(call level_env,$*) STAGE_INPUT=$(BUILD_DIR)/$*/$(FINAL_STAGE_$*).odb PNR_HOOKS=$(PNR_HOOKS) \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD_DIR)/$*/logs/route_checks.log flow/common/route_checks.tcl > /dev/null \
	  || { tail -n 30 $(BUILD_DIR)/$*/logs/route_checks.log; exit 1; }
	python3 flow/checks/route_check.py $* $(BUILD_DIR)/$*/reports $(FINAL_STAGE_$*)
