# Physical flow stages

LEVELS := issue_partition angolar_isu
BUILD ?= build
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
export THREADS

.PHONY: FORCE

# Each stage reads a content stamp of its inputs, which changes only when one of them does.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: inputs of $(@F) changed"; fi
endef

# Run one stage script on a level
define run_stage
	@echo "stage: $(2) of $(1)"
	env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) \
	  $(PLACE_AND_ROUTE) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@grep -h '^report:' $(BUILD)/$(1)/logs/$(2).log || true
endef

# The partition's views for the top, the final ones once they exist
PARTITION_VIEW_DIR = $(BUILD)/issue_partition/views
issue_partition_BLOCKS :=
issue_partition_VIEWS := yes
angolar_isu_BLOCKS := $(PARTITION_VIEW_DIR)/issue_partition.lef $(PARTITION_VIEW_DIR)/issue_partition_slow.lib
# The partition's mean register tree delay, which the top's tree is balanced to
angolar_isu_TREE = $(wildcard $(PARTITION_VIEW_DIR)/issue_partition_clock.tcl)

FLOW_COMMON = flow/open.tcl flow/save.tcl

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_RTL_FILES ?= $$(RTL_FILES)
$(1)_SETTINGS := flow/$(1)/settings.tcl constraints/$(1).sdc $(FLOW_COMMON)
$(1)_LATE := flow/$(1)/tree_route.tcl

# Synthesis
$$($(1)_DIR)/stamps/synth: $$($(1)_RTL_FILES) constraints/$(1).sdc tools/synth.tcl $$(filter %.lib,$$(wildcard $$($(1)_BLOCKS))) FORCE
	$$(stamp)

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	@echo "stage: synthesis of $(1)"
	@mkdir -p $$($(1)_DIR)/logs
	env DESIGN=$(1) OUT_DIR=$$($(1)_DIR) RTL_FILES="$$($(1)_RTL_FILES)" BLOCK_LIBS="$$(filter %.lib,$$(wildcard $$($(1)_BLOCKS)))" \
	  $$(SYNTHESIS) > $$($(1)_DIR)/logs/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/synth.log; exit 1; }
	@grep -h 'FLOW-040' $$($(1)_DIR)/logs/synth.log || true
	python3 flow/cell_counts.py $$@ > $$($(1)_DIR)/synth_counts.rpt
	@cat $$($(1)_DIR)/synth_counts.rpt

# Floorplan, macros and pins
$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/1_synth.v flow/floorplan.tcl flow/$(1)/floorplan.tcl $$($(1)_SETTINGS) $$($(1)_BLOCKS) FORCE
	$$(stamp)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$$(call run_stage,$(1),floorplan)

# Power grid
$$($(1)_DIR)/stamps/pdn: $$($(1)_DIR)/2_floorplan.odb flow/pdn.tcl flow/row_end_keepouts.tcl flow/$(1)/pdn.tcl $$($(1)_SETTINGS) FORCE
	$$(stamp)

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/stamps/pdn
	$$(call run_stage,$(1),pdn)

# Scan flop swap
$$($(1)_DIR)/stamps/scan_swap: $$($(1)_DIR)/3_pdn.odb flow/scan_swap.tcl $$($(1)_SETTINGS) FORCE
	$$(stamp)

$$($(1)_DIR)/4_scan_swap.odb: $$($(1)_DIR)/stamps/scan_swap
	$$(call run_stage,$(1),scan_swap)

# Global placement and scan stitching
$$($(1)_DIR)/stamps/global_place: $$($(1)_DIR)/4_scan_swap.odb flow/global_place.tcl flow/scan_stitch.tcl $$($(1)_SETTINGS) FORCE
	$$(stamp)

$$($(1)_DIR)/5_global_place.odb: $$($(1)_DIR)/stamps/global_place
	$$(call run_stage,$(1),global_place)

# Detailed placement, with the DEF for the early sign-off check
$$($(1)_DIR)/stamps/detail_place: $$($(1)_DIR)/5_global_place.odb flow/detail_place.tcl $$($(1)_SETTINGS) FORCE
	$$(stamp)

$$($(1)_DIR)/6_detail_place.odb: $$($(1)_DIR)/stamps/detail_place
	$$(call run_stage,$(1),detail_place)

# Clock tree
$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/6_detail_place.odb flow/cts.tcl flow/memory_clock.tcl $$($(1)_SETTINGS) $$($(1)_LATE) $$($(1)_TREE) FORCE
	$$(stamp)

$$($(1)_DIR)/7_cts.odb: $$($(1)_DIR)/stamps/cts
	$$(call run_stage,$(1),cts)

# Global route
$$($(1)_DIR)/stamps/global_route: $$($(1)_DIR)/7_cts.odb flow/global_route.tcl $$(ECO_HOOK) $$($(1)_SETTINGS) $$($(1)_LATE) FORCE
	$$(stamp)

$$($(1)_DIR)/8_global_route.odb: $$($(1)_DIR)/stamps/global_route
	$$(call run_stage,$(1),global_route)

# Detailed route
$$($(1)_DIR)/stamps/detail_route: $$($(1)_DIR)/8_global_route.odb flow/detail_route.tcl $$(ROUTE_HOOK) $$($(1)_SETTINGS) $$($(1)_LATE) FORCE
	$$(stamp)

$$($(1)_DIR)/9_detail_route.odb: $$($(1)_DIR)/stamps/detail_route
	$$(call run_stage,$(1),detail_route)

# Timing ECO on the routed database
$$($(1)_DIR)/stamps/eco: $$($(1)_DIR)/9_detail_route.odb flow/eco.tcl flow/port_buffers.tcl flow/block_clock.tcl flow/hold_mend.tcl flow/marker_mend.tcl flow/$(1)/eco.tcl $$(ECO_HOOK) $$(ROUTE_HOOK) $$($(1)_SETTINGS) $$($(1)_LATE) FORCE
	$$(stamp)

$$($(1)_DIR)/10_eco.odb: $$($(1)_DIR)/stamps/eco
	$$(call run_stage,$(1),eco)

# Final database, GDS and views
$$($(1)_DIR)/stamps/final: $$($(1)_DIR)/10_eco.odb flow/final.tcl flow/merge_gds.py flow/views.tcl $$(ROUTE_HOOK) $$($(1)_SETTINGS) $$($(1)_LATE) FORCE
	$$(stamp)

$$($(1)_DIR)/final/$(1).gds: $$($(1)_DIR)/stamps/final
	$$(call run_stage,$(1),final)
	$$(PYTHON_EXE) flow/merge_gds.py $(1) $$($(1)_DIR)
	if [ -n "$$($(1)_VIEWS)" ]; then \
	  for corner in slow typical fast; do \
	    env LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) CORNER=$$$$corner $$(PLACE_AND_ROUTE) flow/views.tcl \
	      > $$($(1)_DIR)/logs/views_$$$$corner.log 2>&1 || exit 1; \
	  done; \
	fi

# Floorplan and scan check
$$($(1)_DIR)/check_floorplan.rpt: $$($(1)_DIR)/6_detail_place.odb scripts/check_floorplan.tcl flow/$(1)/settings.tcl
	env LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) $$(PLACE_AND_ROUTE) scripts/check_floorplan.tcl > $$@.log 2>&1 \
	  && mv $$@.log $$@ || { cat $$@.log; exit 1; }
	@tail -3 $$@

# Picture of the placed design
$$($(1)_DIR)/$(1)_placed.png: $$($(1)_DIR)/6_detail_place.odb flow/picture.tcl
	env LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) STAGE=6_detail_place $$(LAYOUT_VIEWER) flow/picture.tcl > $$($(1)_DIR)/logs/picture.log 2>&1

# Heat map of the global router's congestion report
$$($(1)_DIR)/reports/8_congestion.png: $$($(1)_DIR)/8_global_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $$($(1)_DIR)/reports/8_congestion.rpt $$($(1)_DIR)/8_global_route.def $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final $(1)-check $(1)-picture $(1)-congestion
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-pdn: $$($(1)_DIR)/3_pdn.odb
$(1)-place: $$($(1)_DIR)/6_detail_place.odb
$(1)-cts: $$($(1)_DIR)/7_cts.odb
$(1)-groute: $$($(1)_DIR)/8_global_route.odb
$(1)-route: $$($(1)_DIR)/9_detail_route.odb
$(1)-eco: $$($(1)_DIR)/10_eco.odb
$(1)-final: $$($(1)_DIR)/final/$(1).gds
$(1)-check: $$($(1)_DIR)/check_floorplan.rpt
$(1)-picture: $$($(1)_DIR)/$(1)_placed.png
$(1)-congestion: $$($(1)_DIR)/reports/8_congestion.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Views of the partition for the top, from its newest stage database, one corner a session
$(PARTITION_VIEW_DIR)/issue_partition.lef $(PARTITION_VIEW_DIR)/issue_partition_slow.lib: $(BUILD)/issue_partition/6_detail_place.odb flow/views.tcl $(ROUTE_HOOK)
	for corner in slow typical fast; do \
	  env LEVEL=issue_partition BUILD_DIR=$(BUILD)/issue_partition CORNER=$$corner $(PLACE_AND_ROUTE) flow/views.tcl \
	    > $(BUILD)/issue_partition/logs/views_$$corner.log 2>&1 || { tail -20 $(BUILD)/issue_partition/logs/views_$$corner.log; exit 1; }; \
	done

# Drop and global route of the partition over another grid, for comparing grids
# make grid-estimate GRID=scripts/grids/NAME.tcl [STAGE=10_eco] [ROUTE=1]
grid-estimate:
	env LEVEL=issue_partition BUILD_DIR=$(BUILD)/issue_partition STAGE=$(or $(STAGE),10_eco) GRID=$(GRID) ROUTE=$(ROUTE) \
	  $(PLACE_AND_ROUTE) scripts/grid_estimate.tcl 2>&1 | tee $(BUILD)/issue_partition/logs/grid_estimate.log | grep -E '^grid_estimate|^(M[2-6]|Total) '
