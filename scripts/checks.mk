# Own checks beside the sign-off command

CHECKS_DIR = $(BUILD)/checks
POWER_DIR = $(BUILD)/power

# With FINAL=1 every check takes the final layouts, and fails where one is missing
FINAL ?= 0
CHECKS_ENV = env BUILD=$(BUILD) THREADS=$(THREADS) FINAL=$(FINAL) PLACE_AND_ROUTE="$(PLACE_AND_ROUTE)"

include tools/equivalence.mk

.PHONY: own-checks own-checks-bad-inputs check-scan check-reset-x check-bist-netlist \
	check-idle-power check-figures check-flat-timing check-scan-issue_partition check-scan-angolar_isu \
	check-reset-x-issue_partition check-reset-x-angolar_isu check-ir-margin power-liberty \
	check-routed check-routed-bad-input

OWN_CHECKS = check-scan check-reset-x check-bist-netlist check-idle-power check-figures check-flat-timing \
	check-ir-margin equivalence-issue_partition equivalence-angolar_isu

own-checks: $(OWN_CHECKS)
	@echo "own-checks: every check passed"

# SRAM Liberty without power, for the power and drop runs
power-liberty:
	$(CHECKS_ENV) bash scripts/sram_power_liberty.sh $(POWER_DIR)/liberty

# Bump pads of the top, which its sign-off configuration includes
$(POWER_DIR)/bump_pads.toml: $(BUILD)/angolar_isu/3_pdn.odb scripts/bump_pads.py
	mkdir -p $(dir $@)
	python3 scripts/bump_pads.py $(BUILD)/angolar_isu/bumps.toml $@

# Give the sign-off runs of the command line what their configurations read
function-angolar_isu: $(POWER_DIR)/bump_pads.toml
early-angolar_isu: $(POWER_DIR)/bump_pads.toml power-liberty
early-issue_partition: power-liberty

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

# Router markers and slack after detailed routing
# The gate's rule, with the pending rows that hold an item open, is in scripts/routed_gate.py --help.
check-routed: check-routed-issue_partition check-routed-angolar_isu

check-routed-%: $(BUILD)/%/9_detail_route.odb
	mkdir -p $(CHECKS_DIR)/routed/$*
	for corner in slow fast; do \
	  env LEVEL=$* BUILD_DIR=$(BUILD)/$* CORNER=$$corner REPORT_DIR=$(CHECKS_DIR)/routed/$* \
	    $(PLACE_AND_ROUTE) scripts/routed_timing.tcl > $(CHECKS_DIR)/routed/$*/$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/routed/$*/$$corner.log; exit 1; }; \
	done
	python3 scripts/routed_gate.py $* $(BUILD)/$*/reports/9_route_drc.rpt --newer-than $(BUILD)/$*/stamps/detail_route \
	  --slack slow=$(CHECKS_DIR)/routed/$*/slow.slack --slack fast=$(CHECKS_DIR)/routed/$*/fast.slack

# Run the routed gate on its own cases, the bad ones among them
check-routed-bad-input:
	bash tests/routed_gate.sh $(CHECKS_DIR)/bad/routed

# Drop at 1.25 times the workload's power
check-ir-margin:
	python3 scripts/ir_margin.py $(SIGNOFF_OUT)/issue_partition/report.json $(SIGNOFF_OUT)/angolar_isu/report.json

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
	! $(CHECKS_ENV) bash scripts/sram_power_liberty.sh --check $(FLOW_HOME)/platforms/asap7/lib/NLDM $(CHECKS_DIR)/bad/liberty \
	  > $(CHECKS_DIR)/bad/liberty.log 2>&1
	grep -E 'fakeram7_64x256 has [1-9][0-9]* internal power groups' $(CHECKS_DIR)/bad/liberty.log
	! python3 scripts/bump_pads.py tests/cases/bumps_unpaired.toml $(CHECKS_DIR)/bad/bump_pads.toml \
	  > $(CHECKS_DIR)/bad/bump_pads.log 2>&1
	grep 'lie on no bump' $(CHECKS_DIR)/bad/bump_pads.log
	! python3 scripts/ir_margin.py tests/cases/ir_partition_report.json tests/cases/ir_top_report.json \
	  > $(CHECKS_DIR)/bad/ir_margin.log 2>&1
	grep 'times that power.*FAIL' $(CHECKS_DIR)/bad/ir_margin.log
	mkdir -p $(CHECKS_DIR)/bad/unrouted/angolar_isu
	touch $(CHECKS_DIR)/bad/unrouted/angolar_isu/1_synth.v
	! $(CHECKS_ENV) FINAL=1 BUILD=$(CHECKS_DIR)/bad/unrouted bash scripts/level_netlist.sh angolar_isu 1_synth \
	  $(CHECKS_DIR)/bad/unrouted/netlist.v > $(CHECKS_DIR)/bad/final.log 2>&1
	grep 'final layout of angolar_isu is asked for' $(CHECKS_DIR)/bad/final.log
	@echo "own-checks-bad-inputs: every check failed on its bad input"
