# Hand-off views of both levels

# Everything goes into one folder, with its manifest. The views that only the
# hand-off needs are written there by the layout tool (tools/layout.mk); the
# rest is copied from the layout and signoff/.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/logs
HANDOFF_LEVELS := tsa_partition tsa_tile
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func bist shift capture

# The tile's test-mode views time the scan of the chip's tiles
# They come from the tile database named here, so that the same targets can
# write the views of another build of the tile, such as an ECO's.
HANDOFF_TEST_MODES := shift capture
HANDOFF_TILE_DIR ?= $(PD_TILE_DIR)
HANDOFF_TILE_DB ?= $(HANDOFF_TILE_DIR)/8_final.odb
HANDOFF_TILE_CONFIG ?= tsa_tile

# The partition's layout and views, and its sign-off configuration
HANDOFF_PARTITION_DIR ?= $(PD_PARTITION_DIR)
HANDOFF_PARTITION_CONFIG ?= tsa_partition

# Files that a release hands off beside the views, such as its spare inventories
HANDOFF_EXTRA ?=

# Compare the timing views with flat timing at one corner
# Both levels' constraints load every output with 10 fF, and the views are
# read there. A view may differ from flat timing by the specification's hold
# uncertainty, so that it never moves a check at the chip by more than the
# smallest margin that the chip keeps.
ARCS_CORNER ?= SS
ARCS_LOAD := 10
ARCS_TOLERANCE ?= 8

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level),.odb .gds .lef .v _power.v \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc)))
HANDOFF_TEST_VIEWS := $(foreach mode,$(HANDOFF_TEST_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tsa_tile_$(mode)_%.lib))
HANDOFF_SIGNOFF := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_PARTITION_CONFIG).toml tsa_partition.limits.toml $(HANDOFF_TILE_CONFIG).toml \
  tsa_tile.limits.toml)
HANDOFF_ARC_VIEWS := $(HANDOFF_LEVELS) $(HANDOFF_TEST_MODES:%=tsa_tile_%)
HANDOFF_ARCS := $(HANDOFF_ARC_VIEWS:%=$(HANDOFF_DIR)/arcs_%_$(ARCS_CORNER).rpt)
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_SIGNOFF) $(HANDOFF_ARCS) $(HANDOFF_TEST_VIEWS) $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_EXTRA)))

.PHONY: handoff handoff-views handoff-arcs handoff-arcs-bad handoff-arcs-bad-shift

# The release's views, from the final layouts with spares, in build/spare/handoff (flow/spare.mk)
handoff: handoff-spare

handoff-views: $(HANDOFF_DIR)/MANIFEST handoff-arcs handoff-arcs-bad handoff-arcs-bad-shift

# List every file with its size and checksum, once each is there and not empty
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	@status=0; for file in $^; do test -s $$file || { echo "handoff: $$file is missing or empty"; status=1; }; done; \
	  exit $$status
	@cd $(HANDOFF_DIR) && for file in $(notdir $^); do \
	  printf '%s  %12d  %s\n' $$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; \
	done > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	@echo "handoff: $(words $^) files in $(HANDOFF_DIR), listed in $@"

# Copy the routed databases, GDS and the partition's views
$(HANDOFF_DIR)/tsa_partition.odb: $(HANDOFF_PARTITION_DIR)/8_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tsa_partition.gds: $(HANDOFF_PARTITION_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tsa_partition.lef: $(HANDOFF_PARTITION_DIR)/tsa_partition.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tsa_partition_%.lib: $(HANDOFF_PARTITION_DIR)/tsa_partition_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tsa_tile.odb: $(HANDOFF_TILE_DB)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tsa_tile.gds: $(HANDOFF_TILE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Copy the files that the release names beside the views
$(foreach file,$(HANDOFF_EXTRA),$(eval $(HANDOFF_DIR)/$(notdir $(file)): $(file) ; @mkdir -p $$(@D) && cp $$< $$@))

# Copy the sign-off configurations and their locked limits
$(HANDOFF_DIR)/%.toml: signoff/%.toml
	@mkdir -p $(@D)
	cp $< $@

# Time each level flat from the handed-off netlists and parasitics
# The tile links the partition's netlist and annotates every copy with the
# partition's parasitics.
ARCS_ENV := PLATFORM_DIR=$(PLATFORM_DIR) ARCS_CORNER=$(ARCS_CORNER)

$(HANDOFF_WORK)/flat_arcs_tsa_partition_$(ARCS_CORNER).txt: $(HANDOFF_DIR)/tsa_partition.v \
  $(HANDOFF_DIR)/tsa_partition_$(ARCS_CORNER).spef $(call stamp,$(PARTITION_SDC)) $(call stamp,scripts/flat_arcs.tcl)
	@mkdir -p $(@D)
	@echo "handoff: flat arcs of tsa_partition at $(ARCS_CORNER), log in $(@:.txt=.log)"
	@$(ARCS_ENV) ARCS_TOP=tsa_partition ARCS_NETLISTS=$< ARCS_SPEF=$(word 2,$^) ARCS_SDC=$(PARTITION_SDC) ARCS_OUT=$@ \
	  $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/flat_arcs.tcl > $(@:.txt=.log) 2>&1 \
	  || { rm -f $@; tail -20 $(@:.txt=.log); exit 1; }
	@grep '^flat arcs' $(@:.txt=.log)

$(HANDOFF_WORK)/flat_arcs_tsa_tile_$(ARCS_CORNER).txt: $(HANDOFF_DIR)/tsa_partition.v $(HANDOFF_DIR)/tsa_tile.v \
  $(HANDOFF_DIR)/tsa_tile_$(ARCS_CORNER).spef $(HANDOFF_DIR)/tsa_partition_$(ARCS_CORNER).spef $(call stamp,$(TILE_SDC)) $(call stamp,scripts/flat_arcs.tcl)
	@mkdir -p $(@D)
	@echo "handoff: flat arcs of tsa_tile at $(ARCS_CORNER), log in $(@:.txt=.log)"
	@$(ARCS_ENV) ARCS_TOP=tsa_tile ARCS_NETLISTS="$(word 1,$^) $(word 2,$^)" ARCS_SPEF="$(word 3,$^) $(word 4,$^)" \
	  ARCS_SDC=$(TILE_SDC) ARCS_OUT=$@ $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/flat_arcs.tcl > $(@:.txt=.log) 2>&1 \
	  || { rm -f $@; tail -20 $(@:.txt=.log); exit 1; }
	@grep '^flat arcs' $(@:.txt=.log)

# Time the tile flat in each test mode, from the same files
$(HANDOFF_TEST_MODES:%=$(HANDOFF_WORK)/flat_arcs_tsa_tile_%_$(ARCS_CORNER).txt): $(HANDOFF_WORK)/flat_arcs_tsa_tile_%_$(ARCS_CORNER).txt: \
  $(HANDOFF_DIR)/tsa_partition.v $(HANDOFF_DIR)/tsa_tile.v $(HANDOFF_DIR)/tsa_tile_$(ARCS_CORNER).spef \
  $(HANDOFF_DIR)/tsa_partition_$(ARCS_CORNER).spef $(call stamp,$(TILE_SDC)) $(call stamp,scripts/flat_arcs.tcl)
	@mkdir -p $(@D)
	@echo "handoff: flat arcs of tsa_tile in $* at $(ARCS_CORNER), log in $(@:.txt=.log)"
	@$(ARCS_ENV) ARCS_MODE=$* ARCS_TOP=tsa_tile ARCS_NETLISTS="$(word 1,$^) $(word 2,$^)" ARCS_SPEF="$(word 3,$^) $(word 4,$^)" \
	  ARCS_SDC=$(TILE_SDC) ARCS_OUT=$@ $(STA) -no_init -threads $(CHECK_THREADS) -exit scripts/flat_arcs.tcl > $(@:.txt=.log) 2>&1 \
	  || { rm -f $@; tail -20 $(@:.txt=.log); exit 1; }
	@grep '^flat arcs' $(@:.txt=.log)

# Compare each level's view with its flat arcs, arc by arc
# The table goes into the hand-off whatever it shows; handoff-arcs then gives the verdict.
$(HANDOFF_DIR)/arcs_%_$(ARCS_CORNER).rpt: $(HANDOFF_DIR)/%_$(ARCS_CORNER).lib $(HANDOFF_WORK)/flat_arcs_%_$(ARCS_CORNER).txt \
  $(call stamp,scripts/compare_arcs.py)
	@echo "handoff: arcs of $*_$(ARCS_CORNER).lib against flat timing, log in $(HANDOFF_WORK)/arcs_$*_$(ARCS_CORNER).log"
	@rm -f $@
	@python3 scripts/compare_arcs.py --model $< --flat $(word 2,$^) --label "$* $(ARCS_CORNER)" --load $(ARCS_LOAD) \
	  --tolerance $(ARCS_TOLERANCE) --report $@ > $(HANDOFF_WORK)/arcs_$*_$(ARCS_CORNER).log || true
	@test -s $@ || { tail -5 $(HANDOFF_WORK)/arcs_$*_$(ARCS_CORNER).log; exit 1; }

# Show each comparison's summary and the arcs that miss, and fail unless every view passes
handoff-arcs: $(HANDOFF_DIR)/MANIFEST
	@status=0; for view in $(HANDOFF_ARC_VIEWS); do \
	  log=$(HANDOFF_WORK)/arcs_$${view}_$(ARCS_CORNER).log; \
	  grep -E '^model arcs|^(PASS|FAIL) ' $$log; \
	  grep -E ' (missing|extra|[-+][0-9.]+ beyond)$$' $$log | head -40; \
	  grep -q '^PASS ' $$log || status=1; \
	done; exit $$status

# The comparison must refuse a partition view that lacks arcs and has a shifted setup time
handoff-arcs-bad: $(HANDOFF_WORK)/flat_arcs_tsa_partition_$(ARCS_CORNER).txt $(call stamp,scripts/compare_arcs.py) $(call stamp,tests/cases/model_arcs_bad.lib)
	@echo "handoff: tests/cases/model_arcs_bad.lib must fail the comparison"
	@if python3 scripts/compare_arcs.py --model tests/cases/model_arcs_bad.lib --flat $< --label "bad tsa_partition $(ARCS_CORNER)" \
	  --load $(ARCS_LOAD) --tolerance $(ARCS_TOLERANCE) > $(HANDOFF_WORK)/arcs_bad.log; then \
	  echo "handoff: the bad view passed"; exit 1; fi
	@grep '^FAIL model arcs bad' $(HANDOFF_WORK)/arcs_bad.log
	@grep -q '^FAIL .* missing from the model' $(HANDOFF_WORK)/arcs_bad.log \
	  && grep -q '^FAIL .* differ by more than' $(HANDOFF_WORK)/arcs_bad.log \
	  || { echo "handoff: the bad view failed for another reason"; exit 1; }
	@echo "handoff: the bad view is refused"

# The comparison must refuse a shift view of the tile that lacks arcs and has a late scan_out
handoff-arcs-bad-shift: $(HANDOFF_WORK)/flat_arcs_tsa_tile_shift_$(ARCS_CORNER).txt $(call stamp,scripts/compare_arcs.py) \
  $(call stamp,tests/cases/model_arcs_shift_bad.lib)
	@echo "handoff: tests/cases/model_arcs_shift_bad.lib must fail the comparison"
	@if python3 scripts/compare_arcs.py --model tests/cases/model_arcs_shift_bad.lib --flat $< --label "bad tsa_tile_shift $(ARCS_CORNER)" \
	  --load $(ARCS_LOAD) --tolerance $(ARCS_TOLERANCE) > $(HANDOFF_WORK)/arcs_bad_shift.log; then \
	  echo "handoff: the bad shift view passed"; exit 1; fi
	@grep '^FAIL model arcs bad' $(HANDOFF_WORK)/arcs_bad_shift.log
	@grep -q '^FAIL .* missing from the model' $(HANDOFF_WORK)/arcs_bad_shift.log \
	  && grep -q '^FAIL .* differ by more than' $(HANDOFF_WORK)/arcs_bad_shift.log \
	  || { echo "handoff: the bad shift view failed for another reason"; exit 1; }
	@echo "handoff: the bad shift view is refused"
