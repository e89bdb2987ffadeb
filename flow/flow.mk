# Layout settings, pictures and floorplan checks

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PD_DIR ?= build/pd
PD_PARTITION_DIR := $(PD_DIR)/tsa_partition
PD_TILE_DIR := $(PD_DIR)/tsa_tile

PARTITION_NETLIST ?= build/synth/tsa_partition/tsa_partition.v
PARTITION_SDC ?= constraints/tsa_partition.sdc
TILE_NETLIST ?= build/synth/tsa_tile/tsa_tile.v
TILE_SDC ?= constraints/tsa_tile.sdc

# Environment of every layout script
LAYOUT_ENV := FLOW_DIR=$(CURDIR)/flow \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  PARTITION_NETLIST=$(abspath $(PARTITION_NETLIST)) \
  PARTITION_SDC=$(abspath $(PARTITION_SDC)) \
  PD_PARTITION_DIR=$(abspath $(PD_PARTITION_DIR)) \
  PARTITION_LEF=$(abspath $(PD_PARTITION_DIR))/tsa_partition.lef \
  PARTITION_LIB=$(abspath $(PD_PARTITION_DIR))/tsa_partition_SS.lib \
  TILE_NETLIST=$(abspath $(TILE_NETLIST)) \
  TILE_SDC=$(abspath $(TILE_SDC)) \
  PD_TILE_DIR=$(abspath $(PD_TILE_DIR))

LAYOUT_COMMON := flow/common/libraries.tcl flow/common/scan_swap.tcl \
  flow/common/placement_settings.tcl flow/common/placement_report.tcl

# Pictures of the placed levels
PICTURE_ENV := QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR)

$(PD_PARTITION_DIR)/images/placed.png: $(PD_PARTITION_DIR)/4_placed.def $(call stamp,flow/common/picture.tcl)
	@mkdir -p $(dir $@)
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_DEF=$(abspath $<) PICTURE_RESOLUTION=0.1 PICTURE_PNG=$(abspath $@) \
	  openroad -no_init -exit flow/common/picture.tcl > $(PD_PARTITION_DIR)/picture.log 2>&1
	@test -s $@

$(PD_TILE_DIR)/images/placed.png: $(PD_TILE_DIR)/4_placed.def $(PD_PARTITION_DIR)/tsa_partition.lef $(call stamp,flow/common/picture.tcl)
	@mkdir -p $(dir $@)
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_LEFS=$(abspath $(PD_PARTITION_DIR))/tsa_partition.lef PICTURE_DEF=$(abspath $<) \
	  PICTURE_RESOLUTION=0.25 PICTURE_PNG=$(abspath $@) \
	  openroad -no_init -exit flow/common/picture.tcl > $(PD_TILE_DIR)/picture.log 2>&1
	@test -s $@

# Small picture of the routed tile, with the partitions as their abstracts,
# committed as runs/images/tile_routed.png
.PHONY: picture-tile-routed
picture-tile-routed: $(PD_TILE_DIR)/images/routed.png
$(PD_TILE_DIR)/images/routed.png: $(PD_TILE_DIR)/final.def $(PD_PARTITION_DIR)/tsa_partition.lef $(call stamp,flow/common/picture.tcl)
	@mkdir -p $(dir $@)
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_LEFS=$(abspath $(PD_PARTITION_DIR))/tsa_partition.lef PICTURE_DEF=$(abspath $<) \
	  PICTURE_RESOLUTION=0.5 PICTURE_PNG=$(abspath $@) \
	  openroad -no_init -exit flow/common/picture.tcl > $(PD_TILE_DIR)/picture_routed.log 2>&1
	@test -s $@

# GDS of the routed levels, merged by KLayout
# The register files and frame buffers have no layout and stay empty cells.
GDS_MERGE := python3 flow/common/merge_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '^fake' \
  $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x128.lef) \
  $(addprefix --gds $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
    asap7sc7p5t_28_SL_220121a.gds)

$(PD_PARTITION_DIR)/final.gds: $(PD_PARTITION_DIR)/final.def $(call stamp,flow/common/merge_gds.py)
	@echo "gds: $@"
	@$(GDS_MERGE) --def $< --top tsa_partition --out $@ > $(PD_PARTITION_DIR)/gds.log 2>&1 \
	  || { tail -5 $(PD_PARTITION_DIR)/gds.log; exit 1; }
	@grep '^merge_gds:' $(PD_PARTITION_DIR)/gds.log

$(PD_TILE_DIR)/final.gds: $(PD_TILE_DIR)/final.def $(PD_PARTITION_DIR)/final.gds $(PD_PARTITION_DIR)/tsa_partition.lef \
  $(call stamp,flow/common/merge_gds.py)
	@echo "gds: $@"
	@$(GDS_MERGE) --lef $(PD_PARTITION_DIR)/tsa_partition.lef --gds $(PD_PARTITION_DIR)/final.gds --block tsa_partition \
	  --def $< --top tsa_tile --out $@ > $(PD_TILE_DIR)/gds.log 2>&1 \
	  || { tail -5 $(PD_TILE_DIR)/gds.log; exit 1; }
	@grep '^merge_gds:' $(PD_TILE_DIR)/gds.log

# Floorplan and scan checks
CHECK_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef fakeram_256x128.lef)

.PHONY: check-floorplan check-floorplan-bad check-floorplan-partition check-floorplan-tile

check-floorplan: check-floorplan-bad check-floorplan-partition check-floorplan-tile

# The check must fail on a floorplan that breaks its targets
check-floorplan-bad: $(call stamp,scripts/check_floorplan.py) $(call stamp,tests/cases/floorplan_bad.def)
	@mkdir -p $(PD_DIR)
	@echo "check-floorplan: tests/cases/floorplan_bad.def must fail"
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def $(CHECK_LEFS) \
	  --flow tests/cases/floorplan_bad.def > $(PD_DIR)/check_floorplan_bad.log; \
	  status=$$?; cat $(PD_DIR)/check_floorplan_bad.log; \
	  test $$status -eq 1 || { echo "check-floorplan: the bad floorplan was not refused"; exit 1; }
	@for check in aspect utilization "halo u_macro" "keep-out u_macro" "pin sides" "signal layers" \
	    "flow layers" "memory orientation" chains; do \
	  grep -q "FAIL $$check:" $(PD_DIR)/check_floorplan_bad.log \
	    || { echo "check-floorplan: the bad floorplan passed '$$check'"; exit 1; }; \
	done
	@echo "check-floorplan: the bad floorplan is refused"

check-floorplan-partition: $(PD_PARTITION_DIR)/4_placed.def
	python3 scripts/check_floorplan.py --def $< $(CHECK_LEFS) \
	  --flow flow/partition/floorplan.tcl --flow flow/partition/place.tcl

check-floorplan-tile: $(PD_TILE_DIR)/4_placed.def $(PD_PARTITION_DIR)/4_placed.def
	python3 scripts/check_floorplan.py --def $< $(CHECK_LEFS) \
	  --lef $(PD_PARTITION_DIR)/tsa_partition.lef --block-def $(PD_PARTITION_DIR)/4_placed.def \
	  --flow flow/tile/floorplan.tcl --flow flow/tile/place.tcl
