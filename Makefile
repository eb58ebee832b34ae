# Angolar-ISU build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
-include tb/bench.mk
-include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_OUT = $(BUILD)/signoff-runs

.PHONY: help ci lock sign-early signoff check-lanes placed-all routed-all

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make bench       every testbench run in the simulator"
	@echo "make model       the protocol models (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then the sign-off runs"
	@echo "make LEVEL-STAGE with LEVEL issue_partition or angolar_isu and STAGE synth, floorplan, pdn, place, cts, route, final, check, picture"

# Check the lanes parameter at elaboration
check-lanes:
	bash tests/check_lanes.sh

# Run the sign-off command's function checks on both levels
lock:
	$(SIGNOFF) lock

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$*-function

# Place both levels and hold them to the floorplan and the sign-off constraints
placed-all: issue_partition-place issue_partition-check angolar_isu-place angolar_isu-check

early-%: %-place
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/6_detail_place.def --out $(SIGNOFF_OUT)/$*-early

# Build both levels to GDS, run both whole sign-off runs, then every own check on the final layouts
signoff:
	$(MAKE) issue_partition-final
	$(MAKE) angolar_isu-final
	$(MAKE) power-liberty $(POWER_DIR)/bump_pads.toml
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/issue_partition.toml -j $(THREADS) --out $(SIGNOFF_OUT)/issue_partition \
	  2>&1 | tee $(SIGNOFF_OUT)/issue_partition.log
	$(SIGNOFF) run signoff/angolar_isu.toml -j $(THREADS) --out $(SIGNOFF_OUT)/angolar_isu \
	  2>&1 | tee $(SIGNOFF_OUT)/angolar_isu.log
	env MAKE="$(MAKE)" bash scripts/signoff_verdict.sh $(SIGNOFF_OUT) $(OWN_CHECKS)

# Route both levels, then prove each routed netlist equal to the RTL
routed-all: issue_partition-route angolar_isu-route
	$(MAKE) equivalence-issue_partition equivalence-angolar_isu

# CI bounds each detailed route to eight of the router's iterations, so that every stage runs in its
# time and the route ends at the same layout on any machine at CI's eight threads. The full build
# lets the partition's router run on until it stops gaining, so CI's partition route is shorter than
# the build's. Markers that the bounded route leaves fail the routed gate like negative slack, unless
# signoff/pending lists them.
ci: export ROUTE_END_ITER = 8
ci: lock check-lanes bench bench-powerup check-routed-bad-input function-issue_partition function-angolar_isu \
  placed-all early-issue_partition early-angolar_isu routed-all check-routed
	@echo "ci: every check passed"
