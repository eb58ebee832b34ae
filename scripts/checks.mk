# Own checks beside the sign-off command

CHECKS_DIR = $(BUILD)/checks
CHECKS_ENV = env BUILD=$(BUILD) THREADS=$(THREADS) PLACE_AND_ROUTE="$(PLACE_AND_ROUTE)"

include tools/equivalence.mk

.PHONY: own-checks own-checks-bad-inputs check-scan check-reset-x check-bist-netlist \
	check-idle-power check-figures check-flat-timing check-scan-issue_partition check-scan-angolar_isu \
	check-reset-x-issue_partition check-reset-x-angolar_isu

own-checks: check-scan check-reset-x check-bist-netlist check-idle-power check-figures check-flat-timing \
	equivalence-issue_partition equivalence-angolar_isu
	@echo "own-checks: every check passed"

# Scan shift
check-scan: check-scan-issue_partition check-scan-angolar_isu

check-scan-issue_partition:
	$(CHECKS_ENV) bash scripts/level_netlist.sh issue_partition 5_global_place $(CHECKS_DIR)/scan/issue_partition/netlist.v
	$(CHECKS_ENV) bash scripts/scan_shift.sh issue_partition $(CHECKS_DIR)/scan/issue_partition \
	  $(CHECKS_DIR)/scan/issue_partition/netlist.v

check-scan-angolar_isu:
	$(CHECKS_ENV) bash scripts/level_netlist.sh issue_partition 5_global_place $(CHECKS_DIR)/scan/angolar_isu/partition.v
	$(CHECKS_ENV) bash scripts/level_netlist.sh angolar_isu 5_global_place $(CHECKS_DIR)/scan/angolar_isu/netlist.v
	$(CHECKS_ENV) bash scripts/scan_shift.sh angolar_isu $(CHECKS_DIR)/scan/angolar_isu \
	  $(CHECKS_DIR)/scan/angolar_isu/netlist.v $(CHECKS_DIR)/scan/angolar_isu/partition.v

# Reset from X
check-reset-x: check-reset-x-issue_partition check-reset-x-angolar_isu

check-reset-x-issue_partition:
	$(CHECKS_ENV) bash scripts/level_netlist.sh issue_partition 1_synth $(CHECKS_DIR)/reset_x/issue_partition/netlist.v
	$(CHECKS_ENV) bash scripts/reset_x.sh issue_partition $(CHECKS_DIR)/reset_x/issue_partition \
	  $(CHECKS_DIR)/reset_x/issue_partition/netlist.v

check-reset-x-angolar_isu:
	$(CHECKS_ENV) bash scripts/level_netlist.sh issue_partition 1_synth $(CHECKS_DIR)/reset_x/angolar_isu/partition.v
	$(CHECKS_ENV) bash scripts/level_netlist.sh angolar_isu 1_synth $(CHECKS_DIR)/reset_x/angolar_isu/netlist.v
	$(CHECKS_ENV) bash scripts/reset_x.sh angolar_isu $(CHECKS_DIR)/reset_x/angolar_isu \
	  $(CHECKS_DIR)/reset_x/angolar_isu/netlist.v $(CHECKS_DIR)/reset_x/angolar_isu/partition.v

# BIST and TAP
check-bist-netlist:
	$(CHECKS_ENV) bash scripts/level_netlist.sh issue_partition 1_synth $(CHECKS_DIR)/bist/partition.v
	$(CHECKS_ENV) bash scripts/level_netlist.sh angolar_isu 1_synth $(CHECKS_DIR)/bist/netlist.v
	$(CHECKS_ENV) bash scripts/bist_netlist.sh $(CHECKS_DIR)/bist/good \
	  $(CHECKS_DIR)/bist/netlist.v $(CHECKS_DIR)/bist/partition.v
	$(CHECKS_ENV) bash scripts/bist_netlist.sh $(CHECKS_DIR)/bist/stuck --stuck 2 \
	  $(CHECKS_DIR)/bist/netlist.v $(CHECKS_DIR)/bist/partition.v

# Idle power
check-idle-power:
	$(CHECKS_ENV) bash scripts/level_netlist.sh issue_partition 1_synth $(CHECKS_DIR)/power/partition.v
	$(CHECKS_ENV) bash scripts/level_netlist.sh angolar_isu 1_synth $(CHECKS_DIR)/power/netlist.v
	$(CHECKS_ENV) bash scripts/idle_power.sh $(CHECKS_DIR)/power $(CHECKS_DIR)/power/netlist.v $(CHECKS_DIR)/power/partition.v

# Design figures
check-figures:
	env LEVEL=issue_partition BUILD_DIR=$(BUILD)/issue_partition DATABASE=$(BUILD)/issue_partition/2_floorplan.odb \
	  $(PLACE_AND_ROUTE) scripts/design_figures.tcl | grep '^figures:'; test $${PIPESTATUS[0]} -eq 0
	for level in issue_partition angolar_isu; do \
	  database=$$($(CHECKS_ENV) bash scripts/latest_database.sh $$level 2_floorplan) || exit 1; \
	  env LEVEL=$$level BUILD_DIR=$(BUILD)/$$level DATABASE=$$database \
	    $(PLACE_AND_ROUTE) scripts/design_figures.tcl | grep '^figures:'; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Flat timing
check-flat-timing:
	for corner in slow fast; do \
	  env CORNER=$$corner BUILD=$(BUILD) THREADS=$(THREADS) $(PLACE_AND_ROUTE) scripts/flat_timing.tcl \
	    | grep '^flat:'; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Bad inputs
# Each check must fail on its bad input for the reason that the input carries, so a crash does not count.
own-checks-bad-inputs: equivalence-bad-input
	mkdir -p $(CHECKS_DIR)/bad
	$(CHECKS_ENV) bash scripts/level_netlist.sh issue_partition 5_global_place $(CHECKS_DIR)/bad/partition.v
	! $(CHECKS_ENV) bash scripts/scan_shift.sh issue_partition $(CHECKS_DIR)/bad/scan --cut $(CHECKS_DIR)/bad/partition.v \
	  > $(CHECKS_DIR)/bad/scan.log 2>&1
	grep -E 'chain [0-9]+ FAIL' $(CHECKS_DIR)/bad/scan.log
	! $(CHECKS_ENV) bash scripts/reset_x.sh issue_partition $(CHECKS_DIR)/bad/reset_x --drop rtl/isu_wb_port.sv "held <= 2'b00;" \
	  > $(CHECKS_DIR)/bad/reset_x.log 2>&1
	grep -m1 'unknown: wb_ready' $(CHECKS_DIR)/bad/reset_x.log
	$(CHECKS_ENV) bash scripts/level_netlist.sh angolar_isu 1_synth $(CHECKS_DIR)/bad/netlist.v
	! $(CHECKS_ENV) bash scripts/bist_netlist.sh $(CHECKS_DIR)/bad/bist --stuck-unexpected 2 \
	  $(CHECKS_DIR)/bad/netlist.v $(CHECKS_DIR)/bad/partition.v > $(CHECKS_DIR)/bad/bist.log 2>&1
	grep 'run done, 16 SRAMs flagged, 0 expected' $(CHECKS_DIR)/bad/bist.log
	@echo "own-checks-bad-inputs: every check failed on its bad input"
