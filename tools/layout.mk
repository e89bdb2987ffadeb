# Layout stages run by laypnr
# The scripts in flow/ hold only OpenROAD commands; laypnr runs them with
# the settings of flow/flow.mk in the environment.

LAYPNR ?= laypnr

# Run one layout script into a log, showing the log's end if it fails
define run_layout
	@mkdir -p $(2)
	@echo "layout: $(1) into $(2)"
	@$(LAYOUT_ENV) $(4) $(LAYPNR) -exit $(1) > $(2)/$(3).log 2>&1 \
	  || { tail -30 $(2)/$(3).log; echo "layout: $(1) failed, see $(2)/$(3).log"; exit 1; }
	@grep -h '^floorplan:\|^eco:\|^scan \|^pdn:\|^tns\|^wns\|^cts:\|^route:\|^finish:\|^views:\|^grt:\|^final:\|^handoff:' $(2)/$(3).log || true
endef

.PHONY: floorplan-partition place-partition floorplan-tile place-tile
.PHONY: layout layout-partition layout-tile
.PHONY: cts-partition route-partition finish-partition gds-partition views-partition
.PHONY: cts-tile route-tile finish-tile gds-tile

layout: layout-partition layout-tile
layout-partition: gds-partition views-partition
layout-tile: gds-tile

cts-partition: $(PD_PARTITION_DIR)/5_cts.odb
route-partition: $(PD_PARTITION_DIR)/7_route.odb
finish-partition: $(PD_PARTITION_DIR)/8_final.odb
gds-partition: $(PD_PARTITION_DIR)/final.gds
views-partition: $(PD_PARTITION_DIR)/tsa_partition.lef $(PD_PARTITION_DIR)/tsa_partition_SS.lib \
  $(PD_PARTITION_DIR)/tsa_partition_TT.lib $(PD_PARTITION_DIR)/tsa_partition_FF.lib
cts-tile: $(PD_TILE_DIR)/5_cts.odb
route-tile: $(PD_TILE_DIR)/7_route.odb
finish-tile: $(PD_TILE_DIR)/8_final.odb
gds-tile: $(PD_TILE_DIR)/final.gds

floorplan-partition: $(PD_PARTITION_DIR)/2_pdn.odb
place-partition: $(PD_PARTITION_DIR)/4_placed.odb $(PD_PARTITION_DIR)/images/placed.png $(PD_PARTITION_DIR)/tsa_partition_placed.lef
floorplan-tile: $(PD_TILE_DIR)/2_pdn.odb
place-tile: $(PD_TILE_DIR)/4_placed.odb $(PD_TILE_DIR)/images/placed.png

# Partition
$(PD_PARTITION_DIR)/1_floorplan.odb: $(PARTITION_NETLIST) $(call stamp,flow/partition/floorplan.tcl) $(call stamp,$(LAYOUT_COMMON))
	$(call run_layout,flow/partition/floorplan.tcl,$(PD_PARTITION_DIR),floorplan)

$(PD_PARTITION_DIR)/2_pdn.odb: $(PD_PARTITION_DIR)/1_floorplan.odb $(call stamp,flow/partition/pdn.tcl)
	$(call run_layout,flow/partition/pdn.tcl,$(PD_PARTITION_DIR),pdn)

$(PD_PARTITION_DIR)/4_placed.odb $(PD_PARTITION_DIR)/4_placed.def $(PD_PARTITION_DIR)/4_placed.v &: $(PD_PARTITION_DIR)/2_pdn.odb $(call stamp,$(PARTITION_SDC)) $(call stamp,flow/partition/place.tcl) $(call stamp,flow/partition/scan_stitch.tcl)
	$(call run_layout,flow/partition/place.tcl,$(PD_PARTITION_DIR),place)


$(PD_PARTITION_DIR)/tsa_partition_placed.lef: $(PD_PARTITION_DIR)/4_placed.odb $(call stamp,flow/partition/abstract.tcl)
	$(call run_layout,flow/partition/abstract.tcl,$(PD_PARTITION_DIR),abstract)

$(PD_PARTITION_DIR)/tsa_partition_placed_SS.lib: $(PD_PARTITION_DIR)/tsa_partition_placed.lef

$(PD_PARTITION_DIR)/5_cts.odb: $(PD_PARTITION_DIR)/4_placed.odb $(call stamp,$(PARTITION_SDC)) $(call stamp,flow/partition/cts.tcl) \
  $(call stamp,flow/common/macro_clocks.tcl) $(call stamp,flow/common/modes.tcl) $(call stamp,flow/common/stage_report.tcl)
	$(call run_layout,flow/partition/cts.tcl,$(PD_PARTITION_DIR),cts)

$(PD_PARTITION_DIR)/7_route.odb: $(PD_PARTITION_DIR)/5_cts.odb $(call stamp,flow/partition/route.tcl) $(call stamp,flow/common/route_gate.tcl) \
  $(call stamp,flow/common/memory_pin_blockages.tcl) $(call stamp,flow/common/modes.tcl) $(call stamp,flow/common/stage_report.tcl)
	$(call run_layout,flow/partition/route.tcl,$(PD_PARTITION_DIR),route)

$(PD_PARTITION_DIR)/8_final.odb $(PD_PARTITION_DIR)/final.def $(PD_PARTITION_DIR)/final.v &: $(PD_PARTITION_DIR)/7_route.odb $(call stamp,flow/partition/finish.tcl)
	$(call run_layout,flow/partition/finish.tcl,$(PD_PARTITION_DIR),finish)


# Write each corner's timing view in a session of its own; the SS session also writes the abstract
$(PD_PARTITION_DIR)/tsa_partition_%.lib: $(PD_PARTITION_DIR)/8_final.odb $(call stamp,$(PARTITION_SDC)) $(call stamp,flow/partition/views.tcl)
	$(call run_layout,flow/partition/views.tcl,$(PD_PARTITION_DIR),views_$*,VIEW_CORNER=$*)

$(PD_PARTITION_DIR)/tsa_partition.lef: $(PD_PARTITION_DIR)/tsa_partition_SS.lib

# Tile
$(PD_TILE_DIR)/1_floorplan.odb: $(TILE_NETLIST) $(PD_PARTITION_DIR)/tsa_partition.lef $(call stamp,flow/tile/floorplan.tcl) $(call stamp,$(LAYOUT_COMMON))
	$(call run_layout,flow/tile/floorplan.tcl,$(PD_TILE_DIR),floorplan)

$(PD_TILE_DIR)/2_pdn.odb: $(PD_TILE_DIR)/1_floorplan.odb $(call stamp,flow/tile/pdn.tcl)
	$(call run_layout,flow/tile/pdn.tcl,$(PD_TILE_DIR),pdn)

$(PD_TILE_DIR)/4_placed.odb $(PD_TILE_DIR)/4_placed.def $(PD_TILE_DIR)/4_placed.v &: $(PD_TILE_DIR)/2_pdn.odb $(call stamp,$(TILE_SDC)) $(call stamp,flow/tile/place.tcl) $(call stamp,flow/tile/scan_stitch.tcl) \
  $(PD_PARTITION_DIR)/tsa_partition_SS.lib
	$(call run_layout,flow/tile/place.tcl,$(PD_TILE_DIR),place)


$(PD_TILE_DIR)/5_cts.odb: $(PD_TILE_DIR)/4_placed.odb $(call stamp,$(TILE_SDC)) $(call stamp,flow/tile/cts.tcl) $(call stamp,flow/common/partition_latency.tcl) \
  $(call stamp,flow/common/macro_clocks.tcl) $(call stamp,flow/common/modes.tcl) $(call stamp,flow/tile/modes.tcl) $(call stamp,flow/common/stage_report.tcl) \
  $(PD_PARTITION_DIR)/tsa_partition_SS.lib $(PD_PARTITION_DIR)/tsa_partition_FF.lib
	$(call run_layout,flow/tile/cts.tcl,$(PD_TILE_DIR),cts)

$(PD_TILE_DIR)/7_route.odb: $(PD_TILE_DIR)/5_cts.odb $(call stamp,flow/tile/route.tcl) $(call stamp,flow/common/route_gate.tcl) \
  $(call stamp,flow/common/memory_pin_blockages.tcl) $(call stamp,flow/common/modes.tcl) $(call stamp,flow/tile/modes.tcl) $(call stamp,flow/common/stage_report.tcl)
	$(call run_layout,flow/tile/route.tcl,$(PD_TILE_DIR),route)

$(PD_TILE_DIR)/8_final.odb $(PD_TILE_DIR)/final.def $(PD_TILE_DIR)/final.v &: $(PD_TILE_DIR)/7_route.odb $(call stamp,flow/tile/finish.tcl) $(call stamp,flow/tile/modes.tcl)
	$(call run_layout,flow/tile/finish.tcl,$(PD_TILE_DIR),finish)


# Hand-off views of both levels, written into the hand-off folder (flow/handoff.mk)
# Every session reads the partition that HANDOFF_PARTITION_DIR names.
HANDOFF_BLOCK_ENV = PD_PARTITION_DIR=$(abspath $(HANDOFF_PARTITION_DIR)) PARTITION_LEF=$(abspath $(HANDOFF_PARTITION_DIR))/tsa_partition.lef

# Write each of the tile's timing views in a session of its own, with the partitions' view of the same
# corner and the timer settings of view_timing.tcl; the SS session also writes the abstract
$(HANDOFF_DIR)/tsa_tile_%.lib: $(HANDOFF_TILE_DB) $(HANDOFF_PARTITION_DIR)/tsa_partition.lef \
  $(HANDOFF_PARTITION_DIR)/tsa_partition_%.lib $(call stamp,$(TILE_SDC)) $(call stamp,flow/tile/views.tcl) \
  $(call stamp,tools/view_timing.tcl)
	$(call run_layout,flow/tile/views.tcl,$(HANDOFF_WORK),views_tsa_tile_$*,VIEW_CORNER=$* $(HANDOFF_BLOCK_ENV) \
	  PD_TILE_DIR=$(abspath $(HANDOFF_TILE_DIR)) VIEW_DIR=$(abspath $(HANDOFF_DIR)) VIEW_WORK=$(abspath $(HANDOFF_WORK)) \
	  VIEW_SETTINGS=$(CURDIR)/tools/view_timing.tcl)

$(HANDOFF_DIR)/tsa_tile.lef: $(HANDOFF_DIR)/tsa_tile_SS.lib

# Write the partition's views of each test mode and corner into the hand-off's work folder, each in a
# session of its own, for the tile's test-mode views below
PARTITION_TEST_VIEW_ENV = VIEW_CORNER=$* $(HANDOFF_BLOCK_ENV) VIEW_WORK=$(abspath $(HANDOFF_WORK))
PARTITION_TEST_VIEW_INPUTS = $(HANDOFF_PARTITION_DIR)/8_final.odb $(call stamp,$(PARTITION_SDC)) \
  $(call stamp,flow/partition/test_views.tcl)

$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/tsa_partition_shift_%.lib): $(HANDOFF_WORK)/tsa_partition_shift_%.lib: \
  $(PARTITION_TEST_VIEW_INPUTS)
	$(call run_layout,flow/partition/test_views.tcl,$(HANDOFF_WORK),views_tsa_partition_shift_$*,VIEW_MODE=shift \
	  $(PARTITION_TEST_VIEW_ENV))

$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/tsa_partition_capture_%.lib): $(HANDOFF_WORK)/tsa_partition_capture_%.lib: \
  $(PARTITION_TEST_VIEW_INPUTS)
	$(call run_layout,flow/partition/test_views.tcl,$(HANDOFF_WORK),views_tsa_partition_capture_$*,VIEW_MODE=capture \
	  $(PARTITION_TEST_VIEW_ENV))

# Write the tile's views of each test mode from HANDOFF_TILE_DB (flow/handoff.mk), each corner in a session
# of its own with the partitions' view of the same mode and corner, and with the timer settings of
# view_timing.tcl
TEST_VIEW_ENV = VIEW_CORNER=$* $(HANDOFF_BLOCK_ENV) VIEW_DB=$(abspath $(HANDOFF_TILE_DB)) VIEW_SETTINGS=$(CURDIR)/tools/view_timing.tcl \
  VIEW_DIR=$(abspath $(HANDOFF_DIR)) VIEW_WORK=$(abspath $(HANDOFF_WORK))
TEST_VIEW_INPUTS = $(HANDOFF_TILE_DB) $(HANDOFF_PARTITION_DIR)/tsa_partition.lef \
  $(call stamp,$(TILE_SDC)) $(call stamp,flow/tile/test_views.tcl) $(call stamp,tools/view_timing.tcl)

# The rules name their targets, so that a missing database stops make rather than leaving it to the
# functional views' rule
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tsa_tile_shift_%.lib): $(HANDOFF_DIR)/tsa_tile_shift_%.lib: $(TEST_VIEW_INPUTS) \
  $(HANDOFF_WORK)/tsa_partition_shift_%.lib
	$(call run_layout,flow/tile/test_views.tcl,$(HANDOFF_WORK),views_tsa_tile_shift_$*,VIEW_MODE=shift $(TEST_VIEW_ENV) \
	  PARTITION_VIEW=$(abspath $(HANDOFF_WORK))/tsa_partition_shift_$*.lib)

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tsa_tile_capture_%.lib): $(HANDOFF_DIR)/tsa_tile_capture_%.lib: $(TEST_VIEW_INPUTS) \
  $(HANDOFF_WORK)/tsa_partition_capture_%.lib
	$(call run_layout,flow/tile/test_views.tcl,$(HANDOFF_WORK),views_tsa_tile_capture_$*,VIEW_MODE=capture $(TEST_VIEW_ENV) \
	  PARTITION_VIEW=$(abspath $(HANDOFF_WORK))/tsa_partition_capture_$*.lib)

# Write both netlists and each corner's parasitics of a level in one session
handoff_netlists = $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1)_power.v $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(1)_%.spef)
HANDOFF_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(HANDOFF_BLOCK_ENV)

$(call handoff_netlists,tsa_partition) &: $(HANDOFF_PARTITION_DIR)/8_final.odb $(call stamp,flow/common/handoff.tcl)
	$(call run_layout,flow/common/handoff.tcl,$(HANDOFF_WORK),handoff_tsa_partition,$(HANDOFF_ENV) \
	  HANDOFF_LEVEL=tsa_partition HANDOFF_DB=$(abspath $<))

$(call handoff_netlists,tsa_tile) &: $(HANDOFF_TILE_DB) $(HANDOFF_PARTITION_DIR)/tsa_partition.lef \
  $(HANDOFF_PARTITION_DIR)/tsa_partition_SS.lib $(call stamp,flow/common/handoff.tcl)
	$(call run_layout,flow/common/handoff.tcl,$(HANDOFF_WORK),handoff_tsa_tile,$(HANDOFF_ENV) \
	  HANDOFF_LEVEL=tsa_tile HANDOFF_DB=$(abspath $<))

# Write each mode's constraints in a session of its own, from the slow parasitics
$(HANDOFF_DIR)/tsa_partition_%.sdc: $(HANDOFF_PARTITION_DIR)/8_final.odb $(HANDOFF_DIR)/tsa_partition_SS.spef $(call stamp,$(PARTITION_SDC)) \
  $(call stamp,flow/common/handoff_sdc.tcl)
	$(call run_layout,flow/common/handoff_sdc.tcl,$(HANDOFF_WORK),sdc_tsa_partition_$*,$(HANDOFF_ENV) \
	  HANDOFF_LEVEL=tsa_partition HANDOFF_MODE=$* HANDOFF_DB=$(abspath $<) HANDOFF_SDC=$(abspath $(PARTITION_SDC)))

$(HANDOFF_DIR)/tsa_tile_%.sdc: $(HANDOFF_TILE_DB) $(HANDOFF_DIR)/tsa_tile_SS.spef $(HANDOFF_PARTITION_DIR)/tsa_partition.lef \
  $(HANDOFF_PARTITION_DIR)/tsa_partition_SS.lib $(call stamp,$(TILE_SDC)) $(call stamp,flow/common/handoff_sdc.tcl)
	$(call run_layout,flow/common/handoff_sdc.tcl,$(HANDOFF_WORK),sdc_tsa_tile_$*,$(HANDOFF_ENV) \
	  HANDOFF_LEVEL=tsa_tile HANDOFF_MODE=$* HANDOFF_DB=$(abspath $<) HANDOFF_SDC=$(abspath $(TILE_SDC)))

# Integrity of the placed partition: constraints that match nothing, unconstrained endpoints,
# macros that are loose or overlap, and supply pins off the grid. The bad constraints must fail it.
.PHONY: integrity-partition integrity-bad

integrity-partition: $(PD_PARTITION_DIR)/4_placed.odb $(call stamp,flow/common/integrity.tcl)
	@echo "integrity: tsa_partition placed database"
	@$(LAYOUT_ENV) INTEGRITY_DB=$(abspath $<) INTEGRITY_SDC=$(abspath $(PARTITION_SDC)) \
	  INTEGRITY_REPORT=$(abspath $(PD_PARTITION_DIR))/reports/integrity.rpt \
	  $(LAYPNR) -exit flow/common/integrity.tcl > $(PD_PARTITION_DIR)/integrity.log 2>&1 \
	  || { tail -30 $(PD_PARTITION_DIR)/integrity.log; exit 1; }
	@tail -1 $(PD_PARTITION_DIR)/integrity.log

integrity-bad: $(PD_PARTITION_DIR)/4_placed.odb $(call stamp,flow/common/integrity.tcl) $(call stamp,tests/cases/integrity_bad.sdc)
	@echo "integrity: tests/cases/integrity_bad.sdc must fail"
	@mkdir -p $(PD_PARTITION_DIR)/reports
	@if $(LAYOUT_ENV) INTEGRITY_DB=$(abspath $<) INTEGRITY_SDC=$(abspath tests/cases/integrity_bad.sdc) \
	  INTEGRITY_REPORT=$(abspath $(PD_PARTITION_DIR))/reports/integrity_bad.rpt \
	  $(LAYPNR) -exit flow/common/integrity.tcl > $(PD_PARTITION_DIR)/integrity_bad.log 2>&1; then \
	  echo "integrity: the bad constraints were accepted"; exit 1; fi
	@grep -q "FAIL constraint matches nothing" $(PD_PARTITION_DIR)/integrity_bad.log
	@grep -q "FAIL check_setup reports gaps" $(PD_PARTITION_DIR)/integrity_bad.log
	@echo "integrity: the bad constraints are refused"
