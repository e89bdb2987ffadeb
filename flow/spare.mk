# Spare groups on both levels, as stages on the routed databases

# Each level's stage starts from its routed layout before fill, with every cell locked, and the tile's
# takes the spare partition's views.
SPARE_DIR := build/spare
SPARE_PARTITION_DIR := $(SPARE_DIR)/tsa_partition
SPARE_TILE_DIR := $(SPARE_DIR)/tsa_tile

# Channels of the tile, where no spare may go: the spine, the vertical channel and the gap
# west of the frame buffers, each with the partitions' halos
SPARE_TILE_CHANNELS := --channel 11.016,97.2,287.928,109.08 --channel 143.64,13.0,155.304,193.32 \
  --channel 286.848,0,291.168,193.32

# The scan port registers are clocked apart from the mean on purpose, so no spare flop shares their leaves
SPARE_TILE_LEAVES := --leaf-exclude 'scan_out_flop_*' --leaf-exclude 'scan_in_latch_*'

# Logic that a fix most likely touches, each unit with a group more
SPARE_PARTITION_FOCUS := --focus 'ordering unit=u_ordering.*' \
  --focus 'store write path=u_store.g_write*,u_store.wen_q*,u_store.event_*'
SPARE_TILE_FOCUS := --focus 'router=u_router.*' \
  --focus 'ring head and tail=u_regs.ring_in_q*,u_regs.ring_tail_q*,u_regs.head_position_q*,u_regs.tail_position_q*' \
  --focus 'node 4=u_regs.u_node.*,u_regs.tile_q*,u_regs.select_q*,u_regs.pass_q*' \
  --focus 'frame control=u_assembly.u_output.beat_q*,u_assembly.u_output.frame_done_q*,u_assembly.u_output.frm_valid_q*,u_assembly.u_output.frm_last_q*'

# Choose each level's groups, their sites, ties and clock leaves
# The edits and the inventory are renewed only when their content changes.
define spare_groups
	@mkdir -p $(1)
	@echo "spare: groups of $(2) from $(3)"
	@python3 scripts/spare_place.py --def $(3) $(CHECK_LEFS) $(4) --level $(2) \
	  --tcl $(1)/edits.tcl.new --inventory $(1)/$(2)_spares.csv.new --report $(1)/spares.rpt > $(1)/spares_place.log 2>&1 \
	  || { cat $(1)/spares_place.log; exit 1; }
	@grep '^spare:' $(1)/spares_place.log
	@for file in edits.tcl $(2)_spares.csv; do \
	  cmp -s $(1)/$$file.new $(1)/$$file && rm $(1)/$$file.new || mv $(1)/$$file.new $(1)/$$file; done
endef

# The routing scripts write each routed DEF beside its database.
$(SPARE_PARTITION_DIR)/edits.tcl $(SPARE_PARTITION_DIR)/tsa_partition_spares.csv &: $(PD_PARTITION_DIR)/7_route.odb \
  $(call stamp,scripts/spare_place.py) $(call stamp,flow/spare.mk)
	$(call spare_groups,$(SPARE_PARTITION_DIR),tsa_partition,$(<:.odb=.def),$(SPARE_PARTITION_FOCUS))

$(SPARE_TILE_DIR)/edits.tcl $(SPARE_TILE_DIR)/tsa_tile_spares.csv &: $(PD_TILE_DIR)/7_route.odb $(PD_PARTITION_DIR)/tsa_partition.lef \
  $(call stamp,scripts/spare_place.py) $(call stamp,flow/spare.mk)
	$(call spare_groups,$(SPARE_TILE_DIR),tsa_tile,$(<:.odb=.def),--lef $(PD_PARTITION_DIR)/tsa_partition.lef $(SPARE_TILE_CHANNELS) $(SPARE_TILE_LEAVES) $(SPARE_TILE_FOCUS))

# Merge the GDS of each level; the tile takes the spare partition's
$(SPARE_PARTITION_DIR)/final.gds: $(SPARE_PARTITION_DIR)/final.def $(call stamp,flow/common/merge_gds.py)
	@echo "gds: $@"
	@$(GDS_MERGE) --def $< --top tsa_partition --out $@ > $(SPARE_PARTITION_DIR)/gds.log 2>&1 \
	  || { tail -5 $(SPARE_PARTITION_DIR)/gds.log; exit 1; }
	@grep '^merge_gds:' $(SPARE_PARTITION_DIR)/gds.log

$(SPARE_TILE_DIR)/final.gds: $(SPARE_TILE_DIR)/final.def $(SPARE_PARTITION_DIR)/final.gds $(SPARE_PARTITION_DIR)/tsa_partition.lef \
  $(call stamp,flow/common/merge_gds.py)
	@echo "gds: $@"
	@$(GDS_MERGE) --lef $(SPARE_PARTITION_DIR)/tsa_partition.lef --gds $(SPARE_PARTITION_DIR)/final.gds --block tsa_partition \
	  --def $< --top tsa_tile --out $@ > $(SPARE_TILE_DIR)/gds.log 2>&1 \
	  || { tail -5 $(SPARE_TILE_DIR)/gds.log; exit 1; }
	@grep '^merge_gds:' $(SPARE_TILE_DIR)/gds.log

.PHONY: spare spare-partition spare-tile
spare: spare-partition spare-tile
spare-partition: $(SPARE_PARTITION_DIR)/final.gds $(addprefix $(SPARE_PARTITION_DIR)/tsa_partition_,SS.lib TT.lib FF.lib)
spare-tile: $(SPARE_TILE_DIR)/final.gds

# Project checks on the final layouts, with the grid and feed points of the layouts without spares
.PHONY: checks-spare spare-coverage spare-coverage-partition spare-coverage-tile

$(SPARE_TILE_DIR)/power_sources.toml: $(PD_TILE_DIR)/power_sources.toml
	cp $< $@

checks-spare: $(SPARE_TILE_DIR)/power_sources.toml
	@status=0; \
	$(MAKE) -k checks checks-bad CHECK_TILE_DIR=$(SPARE_TILE_DIR) CHECK_PARTITION_DIR=$(SPARE_PARTITION_DIR) \
	  CHECKS_DIR=$(SPARE_DIR)/checks || status=1; \
	$(MAKE) -k spare-coverage check-spares-bad CHECKS_DIR=$(SPARE_DIR)/checks || status=1; \
	exit $$status

# Every register within reach of a group, each group whole, every spare input tied and every output free
spare-coverage: spare-coverage-partition spare-coverage-tile

spare-coverage-partition:
	$(MAKE) check-spares SPARE_DEF=$(SPARE_PARTITION_DIR)/final.def SPARE_INVENTORY=$(SPARE_PARTITION_DIR)/tsa_partition_spares.csv \
	  SPARE_LEVEL=tsa_partition

spare-coverage-tile:
	$(MAKE) check-spares SPARE_DEF=$(SPARE_TILE_DIR)/final.def SPARE_INVENTORY=$(SPARE_TILE_DIR)/tsa_tile_spares.csv \
	  SPARE_LEVEL=tsa_tile SPARE_LEFS=$(SPARE_PARTITION_DIR)/tsa_partition.lef SPARE_CHANNELS="$(SPARE_TILE_CHANNELS)"

# Hand-off views of the release: both final levels with their spare inventories
.PHONY: handoff-spare
handoff-spare:
	$(MAKE) handoff-views HANDOFF_DIR=$(SPARE_DIR)/handoff HANDOFF_TILE_DIR=$(SPARE_TILE_DIR) HANDOFF_TILE_CONFIG=tsa_tile_spare \
	  HANDOFF_PARTITION_DIR=$(SPARE_PARTITION_DIR) HANDOFF_PARTITION_CONFIG=tsa_partition_spare \
	  HANDOFF_EXTRA="$(SPARE_PARTITION_DIR)/tsa_partition_spares.csv $(SPARE_TILE_DIR)/tsa_tile_spares.csv"

# Pictures of both routed levels before fill, with each spare group marked by a square of its spread,
# committed as runs/images/partition_spare.png and runs/images/tile_spare.png
.PHONY: picture-spare
picture-spare: $(SPARE_PARTITION_DIR)/images/spares.png $(SPARE_TILE_DIR)/images/spares.png

$(SPARE_PARTITION_DIR)/images/spares.png: $(SPARE_PARTITION_DIR)/7_route.def $(SPARE_PARTITION_DIR)/tsa_partition_spares.csv \
  $(call stamp,flow/spare/picture.tcl)
	@mkdir -p $(@D)
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_DEF=$(abspath $<) PICTURE_INVENTORY=$(abspath $(word 2,$^)) PICTURE_RESOLUTION=0.1 \
	  PICTURE_PNG=$(abspath $@) openroad -no_init -exit flow/spare/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $@

$(SPARE_TILE_DIR)/images/spares.png: $(SPARE_TILE_DIR)/7_route.def $(SPARE_TILE_DIR)/tsa_tile_spares.csv \
  $(SPARE_PARTITION_DIR)/tsa_partition.lef $(call stamp,flow/spare/picture.tcl)
	@mkdir -p $(@D)
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_LEFS=$(abspath $(SPARE_PARTITION_DIR))/tsa_partition.lef PICTURE_DEF=$(abspath $<) \
	  PICTURE_INVENTORY=$(abspath $(word 2,$^)) PICTURE_RESOLUTION=0.3 PICTURE_PNG=$(abspath $@) \
	  openroad -no_init -exit flow/spare/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $@

# The event port's worst paths before and after the tile's stage, and the power of both levels under the
# specification's macro model, from the finished sign-off runs without and with spares
.PHONY: reports-spare
reports-spare:
	@status=0; \
	$(MAKE) port-paths PORT_RUN=build/signoff/tsa_tile CHECKS_DIR=$(SPARE_DIR)/checks || status=1; \
	$(MAKE) port-paths PORT_RUN=build/signoff/tsa_tile_spare CHECKS_DIR=$(SPARE_DIR)/checks || status=1; \
	$(MAKE) power-model POWER_TILE_RUN=build/signoff/tsa_tile POWER_PARTITION_RUN=build/signoff/tsa_partition \
	  CHECKS_DIR=$(SPARE_DIR)/checks/power_base || status=1; \
	$(MAKE) power-model POWER_TILE_RUN=build/signoff/tsa_tile_spare POWER_TILE_CONFIG=signoff/tsa_tile_spare.toml \
	  POWER_PARTITION_RUN=build/signoff/tsa_partition_spare POWER_PARTITION_CONFIG=signoff/tsa_partition_spare.toml \
	  CHECKS_DIR=$(SPARE_DIR)/checks/power_final || status=1; \
	$(MAKE) port-paths-bad power-model-bad CHECKS_DIR=$(SPARE_DIR)/checks || status=1; \
	exit $$status
