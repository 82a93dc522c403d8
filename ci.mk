# EARLY SIGN-OFF
# Constraints and taps of each level before routing. The top runs on its
# synthesized netlist until the top flow places it in CI. From then on, give
# EARLY_CLUSTER_INPUT=build/cluster/place.def.
EARLY_LANE_INPUT ?= build/lane/legalize.def
EARLY_CLUSTER_INPUT ?= build/cluster/synth.v

early-lane: build/lane/legalize.odb $(MACRO_VIEWS)
	signoff run signoff/stc_lane.toml --early $(EARLY_LANE_INPUT) --out build/ci/early_lane

early-cluster: $(EARLY_CLUSTER_INPUT) $(MACRO_VIEWS)
	signoff run signoff/stc_cluster.toml --early $(EARLY_CLUSTER_INPUT) --out build/ci/early_cluster

# CI
# Every step runs whatever happened before it, and its log is kept in
# build/ci/logs. The layout chain runs beside the two sign-off runs, which run
# one after the other: side by side, their coverage builds of 17 GB each and
# the mutant syntheses ran a 48 GB machine out of memory. The layout chain and
# the early runs take the frozen release-1.0 RTL, which the lane flow builds,
# and the sign-off runs the released RTL with the K5 patch.
CI := build/ci
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage
CI_STEPS := lane-flow eq-lane early-lane floorplan-lane model-tests cycle-model signoff-lane \
  signoff-cluster early-cluster

# $(call ci_step,NAME,COMMAND) runs COMMAND and records one line for NAME.
ci_step = start=$$(date +%s); \
  if ( $(2) ) > $(CI)/logs/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
  printf '%-16s %s %5d s\n' $(1) $$result $$(( $$(date +%s) - start )) | tee $(CI)/results/$(1)

ci-layout:
	@$(call ci_step,lane-flow,$(MAKE) --no-print-directory ci-flow)
	@$(call ci_step,eq-lane,$(MAKE) --no-print-directory eq-lane)
	@$(call ci_step,early-lane,$(MAKE) --no-print-directory early-lane)
	@$(call ci_step,floorplan-lane,$(MAKE) --no-print-directory check-floorplan-lane)
	@$(call ci_step,early-cluster,$(MAKE) --no-print-directory early-cluster)

ci-lane:
	@$(call ci_step,model-tests,python3 model/test_model.py)
	@$(call ci_step,cycle-model,python3 model/stc_cycle.py --report --pairs $(PAIRS))
	@$(call ci_step,signoff-lane,$(MAKE) --no-print-directory macro-views k5-rtl && \
	  signoff run signoff/stc_lane_k5.toml --only $(CI_SIGNOFF_CHECKS) --out $(CI)/signoff_lane)

ci-cluster:
	@$(call ci_step,signoff-cluster,$(MAKE) --no-print-directory macro-views k5-rtl && \
	  signoff run signoff/stc_cluster.toml --only $(CI_SIGNOFF_CHECKS) --out $(CI)/signoff_cluster)

ci-signoff: ci-lane
	@$(MAKE) --no-print-directory ci-cluster

ci:
	@rm -rf $(CI)/results $(CI)/logs
	@mkdir -p $(CI)/results $(CI)/logs
	@$(MAKE) --no-print-directory -j2 ci-layout ci-signoff
	@passed=0; failed=0; \
	  for step in $(CI_STEPS); do \
	    if grep -qs ' PASS ' $(CI)/results/$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: early-lane early-cluster ci-layout ci-lane ci-cluster ci-signoff ci
