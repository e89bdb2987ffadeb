# Release 1.1: tile selection on the ring, as an ECO on the routed tile of 1.0

# The patched sources live in a copy of the tree, so that rtl/, constraints/ and
# the layout scripts stay those of 1.0 and every 1.0 target builds as before.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# Folders of test inputs hold the bad cases of the project checks, which the benches never read.
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv tests/cases/*.* models/*.sv constraints/*.sdc)) design.json tools/synth.tcl

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

# Copy the sources, point the design's file list at the copy, then apply each patch in order
$(ECO_SRC)/design.json: $(call stamp,$(ECO_COPIED)) $(call stamp,$(ECO_PATCHES)) $(call stamp,scripts/eco_paths.py)
	@echo "eco: patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: apply $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 scripts/eco_paths.py $@ $(ECO_SRC)

# Content of the patched sources that synthesis reads, renewed only when it changes
$(ECO_DIR)/synth_inputs.sha256: $(ECO_SRC)/design.json
	@cd $(ECO_SRC) && sha256sum rtl/*/*.sv constraints/*.sdc tools/synth.tcl > $(abspath $@).new
	@cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; echo "eco: the patched synthesis inputs changed"; }

# Bench, mutants and coverage of the patched RTL, with the three-tile ring bench
.PHONY: bench-eco

bench-eco: eco-src
	signoff run signoff/tsa_tile_ring_eco.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/bench-eco

# The ECO's layout: the routed tile of 1.0 with the patched top's changed cones copied in
ECO_TILE_DIR := $(ECO_DIR)/tsa_tile
ECO_SYNTH_DIR := $(ECO_DIR)/synth/tsa_tile
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/tsa_tile.v
ECO_POINTS := eco/ring_select.points
ECO_ENV := ECO_TILE_DIR=$(abspath $(ECO_TILE_DIR)) ECO_EDITS=$(abspath $(ECO_TILE_DIR))/edits.tcl ECO_HOOKS=$(CURDIR)/tools

.PHONY: eco eco-layout

eco: eco-layout
eco-layout: $(ECO_TILE_DIR)/final.gds

# Find the changed cones in the patched netlist and write the edits that copy them into the routed tile
$(ECO_TILE_DIR)/edits.tcl: $(ECO_TILE_DIR)/start.v $(ECO_SYNTH_NETLIST) $(PD_PARTITION_DIR)/tsa_partition.lef \
  $(call stamp,$(ECO_POINTS)) $(call stamp,scripts/eco_cones.py) $(call stamp,scripts/netlist.py)
	@echo "eco: cones of $(ECO_POINTS) into $@"
	@python3 scripts/eco_cones.py --start $(ECO_TILE_DIR)/start.v --patched $(ECO_SYNTH_NETLIST) --points $(ECO_POINTS) \
	  $(CHECK_LEFS) --lef $(PD_PARTITION_DIR)/tsa_partition.lef --tcl $@.tmp --report $(ECO_TILE_DIR)/eco_cones.rpt
	@cmp -s $@.tmp $@ && { rm $@.tmp; echo "eco: edits unchanged"; } || mv $@.tmp $@

# Merge the GDS of the ECO's layout with the partitions' and the cells'
$(ECO_TILE_DIR)/final.gds: $(ECO_TILE_DIR)/final.def $(PD_PARTITION_DIR)/final.gds $(PD_PARTITION_DIR)/tsa_partition.lef \
  $(call stamp,flow/common/merge_gds.py)
	@echo "gds: $@"
	@$(GDS_MERGE) --lef $(PD_PARTITION_DIR)/tsa_partition.lef --gds $(PD_PARTITION_DIR)/final.gds --block tsa_partition \
	  --def $< --top tsa_tile --out $@ > $(ECO_TILE_DIR)/gds.log 2>&1 \
	  || { tail -5 $(ECO_TILE_DIR)/gds.log; exit 1; }
	@grep '^merge_gds:' $(ECO_TILE_DIR)/gds.log

# Project checks and netlist simulations on the ECO's layout, with the partitions of 1.0
# The grid is 1.0's, so the ECO's folder takes 1.0's feed points.
.PHONY: checks-eco netlist-sims-eco

$(ECO_TILE_DIR)/power_sources.toml: $(PD_TILE_DIR)/power_sources.toml
	cp $< $@

checks-eco: $(ECO_TILE_DIR)/power_sources.toml
	$(MAKE) -k checks checks-bad CHECK_TILE_DIR=$(ECO_TILE_DIR) CHECKS_DIR=$(ECO_DIR)/checks

netlist-sims-eco:
	$(MAKE) netlist-sims SCAN_DIR=$(ECO_DIR)/scan SCAN_TILE_DB=$(ECO_TILE_DIR)/8_final.odb \
	  SCAN_TILE_SPEF=$(ECO_TILE_DIR)/final.spef

# The cone copy must refuse changed points that name a register the patched netlist lacks
.PHONY: eco-cones-bad
eco-cones-bad: $(ECO_TILE_DIR)/start.v $(ECO_SYNTH_NETLIST)
	@echo "eco: tests/cases/eco_points_bad.points must fail"
	@if python3 scripts/eco_cones.py --start $(ECO_TILE_DIR)/start.v --patched $(ECO_SYNTH_NETLIST) \
	  --points tests/cases/eco_points_bad.points $(CHECK_LEFS) --lef $(PD_PARTITION_DIR)/tsa_partition.lef \
	  --tcl $(ECO_DIR)/edits_bad.tcl --report $(ECO_DIR)/eco_cones_bad.rpt > $(ECO_DIR)/eco_cones_bad.log 2>&1; then \
	  echo "eco: the bad points were accepted"; exit 1; fi
	@grep -q "FAIL changed register u_regs.no_such_q matches nothing" $(ECO_DIR)/eco_cones_bad.log \
	  || { echo "eco: the bad points failed for another reason"; cat $(ECO_DIR)/eco_cones_bad.log; exit 1; }
	@echo "eco: the bad points are refused"

# Hand-off views of release 1.1: the ECO's tile with 1.0's partition, and the ECO's sign-off configuration
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) handoff-views HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_TILE_DIR=$(ECO_TILE_DIR) \
	  HANDOFF_TILE_CONFIG=tsa_tile_ring_eco

# Small picture of the ECO's routed tile, with the partitions as their abstracts
.PHONY: picture-eco
picture-eco: $(ECO_TILE_DIR)/images/routed.png
$(ECO_TILE_DIR)/images/routed.png: $(ECO_TILE_DIR)/final.def $(PD_PARTITION_DIR)/tsa_partition.lef $(call stamp,flow/common/picture.tcl)
	@mkdir -p $(@D)
	@echo "picture: $@"
	@$(PICTURE_ENV) PICTURE_LEFS=$(abspath $(PD_PARTITION_DIR))/tsa_partition.lef PICTURE_DEF=$(abspath $<) \
	  PICTURE_RESOLUTION=0.5 PICTURE_PNG=$(abspath $@) \
	  openroad -no_init -exit flow/common/picture.tcl > $(ECO_TILE_DIR)/picture_routed.log 2>&1
	@test -s $@
