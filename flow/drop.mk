# Release 1.3: a metal-only fix of the drop counts, made on the spare cells of release 1.2

# The patched sources of 1.3 live in a copy of their own: 1.1's patches, then 1.3's, so that
# build/eco/src stays 1.1's and 1.2's and every earlier target builds as before.
DROP_DIR := build/drop
DROP_SRC := $(DROP_DIR)/src
DROP_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/drop_count/*.patch))
DROP_COPIED := $(ECO_COPIED) designs/tsa_partition.json

.PHONY: drop-src

drop-src: $(DROP_SRC)/design.json

$(DROP_SRC)/design.json: $(call stamp,$(DROP_COPIED)) $(call stamp,$(DROP_PATCHES)) $(call stamp,scripts/eco_paths.py)
	@echo "drop: patched sources in $(DROP_SRC)"
	@rm -rf $(DROP_SRC) && mkdir -p $(DROP_SRC)
	@tar cf - $(DROP_COPIED) | tar xf - -C $(DROP_SRC)
	@for patch in $(DROP_PATCHES); do \
	  echo "drop: apply $$patch"; \
	  patch -s -p1 -d $(DROP_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 scripts/eco_paths.py $(DROP_SRC)/designs/tsa_partition.json $(DROP_SRC)
	@python3 scripts/eco_paths.py $@ $(DROP_SRC)

# Content of the patched sources that synthesis reads, renewed only when it changes
$(DROP_DIR)/synth_inputs.sha256: $(DROP_SRC)/design.json
	@cd $(DROP_SRC) && sha256sum rtl/*/*.sv constraints/*.sdc tools/synth.tcl > $(abspath $@).new
	@cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; echo "drop: the patched synthesis inputs changed"; }

# The fix of each level: move the listed pins onto their nets, cut the wiring that led to moved pins,
# route the changed nets in a scratch session and join that wiring to them. Every step starts from
# release 1.2's final, filled layout, and the same partition serves all four copies.
DROP_PARTITION_DIR := $(DROP_DIR)/tsa_partition
DROP_TILE_DIR := $(DROP_DIR)/tsa_tile
DROP_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
METAL_FIX := python3 scripts/metal_fix.py

.PHONY: drop drop-partition drop-tile

drop: drop-partition drop-tile
drop-partition: $(DROP_PARTITION_DIR)/final.gds $(DROP_PARTITION_DIR)/8_final.odb $(addprefix $(DROP_PARTITION_DIR)/tsa_partition_,SS.lib TT.lib FF.lib)
drop-tile: $(DROP_TILE_DIR)/final.gds $(DROP_TILE_DIR)/8_final.odb

# Move the pins and cut dead wiring
$(DROP_PARTITION_DIR)/pruned.def $(DROP_PARTITION_DIR)/plan.tcl $(DROP_PARTITION_DIR)/tsa_partition_spares.csv &: $(SPARE_PARTITION_DIR)/final.def \
  $(call stamp,flow/drop/tsa_partition.fix scripts/metal_fix.py)
	@mkdir -p $(DROP_PARTITION_DIR)/reports
	@$(METAL_FIX) prepare --start $< $(addprefix --lef ,$(DROP_LEF)) --fix flow/drop/tsa_partition.fix \
	  --spares $(SPARE_PARTITION_DIR)/tsa_partition_spares.csv --out $(DROP_PARTITION_DIR)/pruned.def \
	  --plan $(DROP_PARTITION_DIR)/plan.tcl --report $(DROP_PARTITION_DIR)/fix.json \
	  --inventory-out $(DROP_PARTITION_DIR)/tsa_partition_spares.csv

$(DROP_TILE_DIR)/pruned.def $(DROP_TILE_DIR)/plan.tcl $(DROP_TILE_DIR)/tsa_tile_spares.csv &: $(SPARE_TILE_DIR)/final.def $(DROP_PARTITION_DIR)/tsa_partition.lef \
  $(call stamp,flow/drop/tsa_tile.fix scripts/metal_fix.py)
	@mkdir -p $(DROP_TILE_DIR)/reports
	@$(METAL_FIX) prepare --start $< $(addprefix --lef ,$(DROP_LEF) $(DROP_PARTITION_DIR)/tsa_partition.lef) \
	  --fix flow/drop/tsa_tile.fix --spares $(SPARE_TILE_DIR)/tsa_tile_spares.csv --out $(DROP_TILE_DIR)/pruned.def \
	  --plan $(DROP_TILE_DIR)/plan.tcl --report $(DROP_TILE_DIR)/fix.json \
	  --inventory-out $(DROP_TILE_DIR)/tsa_tile_spares.csv

# Join the scratch session's wiring to the changed nets, and check that every changed net is whole
$(DROP_PARTITION_DIR)/final.def: $(DROP_PARTITION_DIR)/scratch.def
	@$(METAL_FIX) splice --pruned $(DROP_PARTITION_DIR)/pruned.def --scratch $< $(addprefix --lef ,$(DROP_LEF)) \
	  --plan $(DROP_PARTITION_DIR)/plan.tcl --drc $(DROP_PARTITION_DIR)/reports/scratch_drc.rpt \
	  --report $(DROP_PARTITION_DIR)/fix.json --out $@

$(DROP_TILE_DIR)/final.def: $(DROP_TILE_DIR)/scratch.def
	@$(METAL_FIX) splice --pruned $(DROP_TILE_DIR)/pruned.def --scratch $< \
	  $(addprefix --lef ,$(DROP_LEF) $(DROP_PARTITION_DIR)/tsa_partition.lef) \
	  --plan $(DROP_TILE_DIR)/plan.tcl --drc $(DROP_TILE_DIR)/reports/scratch_drc.rpt \
	  --report $(DROP_TILE_DIR)/fix.json --out $@

# Merge each level's GDS, the tile's with the 1.3 partition
$(DROP_PARTITION_DIR)/final.gds: $(DROP_PARTITION_DIR)/final.def $(call stamp,flow/common/merge_gds.py)
	@echo "gds: $@"
	@$(GDS_MERGE) --def $< --top tsa_partition --out $@ > $(DROP_PARTITION_DIR)/gds.log 2>&1 \
	  || { tail -5 $(DROP_PARTITION_DIR)/gds.log; exit 1; }
	@grep '^merge_gds:' $(DROP_PARTITION_DIR)/gds.log

$(DROP_TILE_DIR)/final.gds: $(DROP_TILE_DIR)/final.def $(DROP_PARTITION_DIR)/final.gds $(DROP_PARTITION_DIR)/tsa_partition.lef \
  $(call stamp,flow/common/merge_gds.py)
	@echo "gds: $@"
	@$(GDS_MERGE) --lef $(DROP_PARTITION_DIR)/tsa_partition.lef --gds $(DROP_PARTITION_DIR)/final.gds --block tsa_partition \
	  --def $< --top tsa_tile --out $@ > $(DROP_TILE_DIR)/gds.log 2>&1 \
	  || { tail -5 $(DROP_TILE_DIR)/gds.log; exit 1; }
	@grep '^merge_gds:' $(DROP_TILE_DIR)/gds.log

# Project checks on 1.3's layouts, with the grid and feed points of 1.0, the spare coverage with the used
# spares listed, and the mask list of each level against 1.2
.PHONY: checks-drop drop-coverage

$(DROP_TILE_DIR)/power_sources.toml: $(PD_TILE_DIR)/power_sources.toml
	cp $< $@

checks-drop: $(DROP_TILE_DIR)/power_sources.toml
	@status=0; \
	$(MAKE) -k checks checks-bad CHECK_TILE_DIR=$(DROP_TILE_DIR) CHECK_PARTITION_DIR=$(DROP_PARTITION_DIR) \
	  CHECKS_DIR=$(DROP_DIR)/checks || status=1; \
	$(MAKE) -k drop-coverage check-spares-bad metal-fix-bad masks-drop-partition masks-drop-tile masks-bad \
	  CHECKS_DIR=$(DROP_DIR)/checks \
	  || status=1; \
	exit $$status

drop-coverage:
	@status=0; \
	$(MAKE) check-spares SPARE_DEF=$(DROP_PARTITION_DIR)/final.def SPARE_INVENTORY=$(SPARE_PARTITION_DIR)/tsa_partition_spares.csv \
	  SPARE_LEVEL=tsa_partition SPARE_USED=flow/drop/tsa_partition.fix || status=1; \
	$(MAKE) check-spares SPARE_DEF=$(DROP_TILE_DIR)/final.def SPARE_INVENTORY=$(SPARE_TILE_DIR)/tsa_tile_spares.csv \
	  SPARE_LEVEL=tsa_tile SPARE_LEFS=$(DROP_PARTITION_DIR)/tsa_partition.lef SPARE_CHANNELS="$(SPARE_TILE_CHANNELS)" \
	  SPARE_USED=flow/drop/tsa_tile.fix || status=1; \
	exit $$status

# Pictures of both fixed levels with the used spare cells and the changed nets marked, committed as
# runs/images/partition_drop.png and runs/images/tile_drop.png
.PHONY: picture-drop
picture-drop: $(DROP_PARTITION_DIR)/images/drop.png $(DROP_TILE_DIR)/images/drop.png

$(DROP_PARTITION_DIR)/images/drop.png: $(DROP_PARTITION_DIR)/final.def $(call stamp,flow/drop/picture.tcl)
	@mkdir -p $(@D)
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_DEF=$(abspath $<) PICTURE_REPORT=$(abspath $(DROP_PARTITION_DIR))/fix.json PICTURE_RESOLUTION=0.1 \
	  PICTURE_PNG=$(abspath $@) openroad -no_init -exit flow/drop/picture.tcl > $(@D)/picture.log 2>&1
	@grep '^picture:' $(@D)/picture.log
	@test -s $@

$(DROP_TILE_DIR)/images/drop.png: $(DROP_TILE_DIR)/final.def $(DROP_PARTITION_DIR)/tsa_partition.lef $(DROP_PARTITION_DIR)/final.def \
  $(call stamp,flow/drop/picture.tcl)
	@mkdir -p $(@D)
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_LEFS=$(abspath $(DROP_PARTITION_DIR))/tsa_partition.lef PICTURE_DEF=$(abspath $<) \
	  PICTURE_REPORT=$(abspath $(DROP_TILE_DIR))/fix.json PICTURE_BLOCK_REPORT=$(abspath $(DROP_PARTITION_DIR))/fix.json \
	  PICTURE_BLOCK_INVENTORY=$(abspath $(SPARE_PARTITION_DIR))/tsa_partition_spares.csv PICTURE_RESOLUTION=0.3 PICTURE_PNG=$(abspath $@) \
	  openroad -no_init -exit flow/drop/picture.tcl > $(@D)/picture.log 2>&1
	@grep '^picture:' $(@D)/picture.log
	@test -s $@

# The fix must refuse a spare that the inventory lacks, a cell that the layout lacks, new wiring on a held
# layer and a router fault away from the joins, each written from the partition's real files
METAL_FIX_CASES = $(CHECKS_DIR)/metal_fix_bad
METAL_FIX_PREPARE = $(METAL_FIX) prepare --start $(SPARE_PARTITION_DIR)/final.def $(addprefix --lef ,$(DROP_LEF)) \
  --out $(METAL_FIX_CASES)/pruned.def --plan $(METAL_FIX_CASES)/plan.tcl --report $(METAL_FIX_CASES)/fix.json
METAL_FIX_SPLICE = $(METAL_FIX) splice --pruned $(DROP_PARTITION_DIR)/pruned.def $(addprefix --lef ,$(DROP_LEF)) \
  --plan $(DROP_PARTITION_DIR)/plan.tcl --report $(METAL_FIX_CASES)/fix.json --out $(METAL_FIX_CASES)/final.def

.PHONY: metal-fix-bad
metal-fix-bad: $(DROP_PARTITION_DIR)/final.def
	@mkdir -p $(METAL_FIX_CASES)
	@python3 tests/cases/metal_fix_bad/write_cases.py $(DROP_PARTITION_DIR) $(SPARE_PARTITION_DIR)/tsa_partition_spares.csv \
	  flow/drop/tsa_partition.fix $(METAL_FIX_CASES)
	$(call expect_failure,fix spare,metal_fix_bad_spare,$(METAL_FIX_PREPARE) --fix flow/drop/tsa_partition.fix \
	  --spares $(METAL_FIX_CASES)/inventory_without_spare.csv,metal_fix: spare_g15_inv0 is not in the spare inventory)
	$(call expect_failure,fix cell,metal_fix_bad_cell,$(METAL_FIX_PREPARE) --fix $(METAL_FIX_CASES)/absent_cell.fix \
	  --spares $(SPARE_PARTITION_DIR)/tsa_partition_spares.csv,metal_fix: no cell absent_cell_of_the_case)
	@cp $(DROP_PARTITION_DIR)/fix.json $(METAL_FIX_CASES)/fix.json
	$(call expect_failure,fix held layer,metal_fix_bad_layer,$(METAL_FIX_SPLICE) --scratch $(METAL_FIX_CASES)/held_layer.def \
	  --drc $(DROP_PARTITION_DIR)/reports/scratch_drc.rpt,metal_fix: net .* new wiring on held layer M5)
	@cp $(DROP_PARTITION_DIR)/fix.json $(METAL_FIX_CASES)/fix.json
	$(call expect_failure,fix router fault,metal_fix_bad_fault,$(METAL_FIX_SPLICE) --scratch $(DROP_PARTITION_DIR)/scratch.def \
	  --drc $(METAL_FIX_CASES)/short.rpt,metal_fix: 1 router faults besides the joins)
	@echo "metal_fix: every bad input is refused"

# The event port's worst paths before and after the tile's fix, and the power of both levels under the
# specification's macro model, from the finished sign-off runs of 1.2 and 1.3
.PHONY: reports-drop
reports-drop:
	@status=0; \
	$(MAKE) port-paths PORT_RUN=build/signoff/tsa_tile_spare CHECKS_DIR=$(DROP_DIR)/checks || status=1; \
	$(MAKE) port-paths PORT_RUN=build/signoff/tsa_tile_drop_eco CHECKS_DIR=$(DROP_DIR)/checks || status=1; \
	$(MAKE) power-model POWER_TILE_RUN=build/signoff/tsa_tile_drop_eco POWER_TILE_CONFIG=signoff/tsa_tile_drop_eco.toml \
	  POWER_PARTITION_RUN=build/signoff/tsa_partition_drop_eco POWER_PARTITION_CONFIG=signoff/tsa_partition_drop_eco.toml \
	  CHECKS_DIR=$(DROP_DIR)/checks/power_1.3 || status=1; \
	exit $$status

# Hand-off views of release 1.3: both levels, their spare inventories with the used cells marked, and the
# mask list of each level
.PHONY: handoff-drop
$(DROP_DIR)/%_masks.rpt: $(DROP_DIR)/%/masks.rpt
	cp $< $@

handoff-drop: $(DROP_DIR)/tsa_partition_masks.rpt $(DROP_DIR)/tsa_tile_masks.rpt
	$(MAKE) handoff-views HANDOFF_DIR=$(DROP_DIR)/handoff HANDOFF_TILE_DIR=$(DROP_TILE_DIR) HANDOFF_TILE_CONFIG=tsa_tile_drop_eco \
	  HANDOFF_PARTITION_DIR=$(DROP_PARTITION_DIR) HANDOFF_PARTITION_CONFIG=tsa_partition_drop_eco \
	  HANDOFF_EXTRA="$(DROP_PARTITION_DIR)/tsa_partition_spares.csv $(DROP_TILE_DIR)/tsa_tile_spares.csv \
	  $(DROP_DIR)/tsa_partition_masks.rpt $(DROP_DIR)/tsa_tile_masks.rpt"
