# Spare stages run by laypnr
# The group placement and the GDS merge are in flow/spare.mk.

SPARE_HOOKS := ECO_HOOKS=$(CURDIR)/tools
SPARE_PARTITION_ENV := SPARE_LEVEL=tsa_partition SPARE_DIR=$(abspath $(SPARE_PARTITION_DIR)) \
  SPARE_START_DB=$(abspath $(PD_PARTITION_DIR))/7_route.odb SPARE_EDITS=$(abspath $(SPARE_PARTITION_DIR))/edits.tcl $(SPARE_HOOKS)
SPARE_TILE_VIEWS := PD_PARTITION_DIR=$(abspath $(SPARE_PARTITION_DIR)) PARTITION_LEF=$(abspath $(SPARE_PARTITION_DIR))/tsa_partition.lef
SPARE_TILE_ENV := SPARE_LEVEL=tsa_tile SPARE_DIR=$(abspath $(SPARE_TILE_DIR)) $(SPARE_TILE_VIEWS) \
  SPARE_START_DB=$(abspath $(PD_TILE_DIR))/7_route.odb SPARE_EDITS=$(abspath $(SPARE_TILE_DIR))/edits.tcl $(SPARE_HOOKS)
SPARE_STAGE := flow/spare/spares.tcl tools/eco_open_edits.tcl tools/eco_close_edits.tcl flow/common/modes.tcl flow/common/stage_report.tcl

# Place the partition's groups with every cell locked, and route the spares' nets
$(SPARE_PARTITION_DIR)/7_route.odb $(SPARE_PARTITION_DIR)/7_route.def $(SPARE_PARTITION_DIR)/7_route.v &: \
  $(PD_PARTITION_DIR)/7_route.odb $(SPARE_PARTITION_DIR)/edits.tcl $(call stamp,$(SPARE_STAGE)) $(call stamp,$(PARTITION_SDC))
	$(call run_layout,flow/spare/spares.tcl,$(SPARE_PARTITION_DIR),spares,$(SPARE_PARTITION_ENV))

# Fill and write the partition with the layout's finishing script, pointed at the spare folder
$(SPARE_PARTITION_DIR)/8_final.odb $(SPARE_PARTITION_DIR)/final.def $(SPARE_PARTITION_DIR)/final.v &: \
  $(SPARE_PARTITION_DIR)/7_route.odb $(call stamp,flow/partition/finish.tcl)
	$(call run_layout,flow/partition/finish.tcl,$(SPARE_PARTITION_DIR),finish,PD_PARTITION_DIR=$(abspath $(SPARE_PARTITION_DIR)))

# Write each corner's timing view of the spare partition in a session of its own; the SS session also writes the abstract
$(SPARE_PARTITION_DIR)/tsa_partition_%.lib: $(SPARE_PARTITION_DIR)/8_final.odb $(call stamp,$(PARTITION_SDC)) $(call stamp,flow/partition/views.tcl)
	$(call run_layout,flow/partition/views.tcl,$(SPARE_PARTITION_DIR),views_$*,VIEW_CORNER=$* PD_PARTITION_DIR=$(abspath $(SPARE_PARTITION_DIR)))

$(SPARE_PARTITION_DIR)/tsa_partition.lef: $(SPARE_PARTITION_DIR)/tsa_partition_SS.lib

# Place the top's groups on the routed tile, with the spare partition's views, and route the spares' nets
$(SPARE_TILE_DIR)/7_route.odb $(SPARE_TILE_DIR)/7_route.def $(SPARE_TILE_DIR)/7_route.v &: \
  $(PD_TILE_DIR)/7_route.odb $(SPARE_TILE_DIR)/edits.tcl $(call stamp,$(SPARE_STAGE)) $(call stamp,$(TILE_SDC)) \
  $(call stamp,flow/tile/modes.tcl) $(SPARE_PARTITION_DIR)/tsa_partition.lef \
  $(SPARE_PARTITION_DIR)/tsa_partition_SS.lib $(SPARE_PARTITION_DIR)/tsa_partition_FF.lib
	$(call run_layout,flow/spare/spares.tcl,$(SPARE_TILE_DIR),spares,$(SPARE_TILE_ENV))

# Fill and write the tile with the layout's finishing script, pointed at the spare folders
$(SPARE_TILE_DIR)/8_final.odb $(SPARE_TILE_DIR)/final.def $(SPARE_TILE_DIR)/final.v &: $(SPARE_TILE_DIR)/7_route.odb \
  $(call stamp,flow/tile/finish.tcl) $(call stamp,flow/tile/modes.tcl)
	$(call run_layout,flow/tile/finish.tcl,$(SPARE_TILE_DIR),finish,PD_TILE_DIR=$(abspath $(SPARE_TILE_DIR)) $(SPARE_TILE_VIEWS))

# Netlist simulations of the final layouts with poppy: scan through every chain and BIST, the three-tile
# bench on the final tile's netlist and the four-state reset check on both levels' netlists
.PHONY: netlist-sims-spare ring-sims-spare xcheck-spare

SPARE_SCAN_DIR := $(SPARE_DIR)/scan

netlist-sims-spare:
	$(MAKE) netlist-sims SCAN_DIR=$(SPARE_SCAN_DIR) SCAN_BLOCK_DIR=$(SPARE_PARTITION_DIR) \
	  SCAN_TILE_DB=$(SPARE_TILE_DIR)/8_final.odb SCAN_TILE_SPEF=$(SPARE_TILE_DIR)/final.spef

ring-sims-spare:
	$(MAKE) ring-sims RING_SCAN_DIR=$(SPARE_SCAN_DIR) RING_DIR=$(SPARE_DIR)/ring_sims

# The reset check's bench drives only the tile's ports, so it runs on the routed netlists as on the RTL
xcheck-spare: design.json
	@mkdir -p $(SPARE_DIR)/xcheck
	@test -s $(SPARE_SCAN_DIR)/tile/tsa_tile.v -a -s $(SPARE_SCAN_DIR)/bist.f \
	  || { echo "$@: run make netlist-sims-spare first"; exit 1; }
	@{ grep '^-v' $(SPARE_SCAN_DIR)/bist.f; ls models/*.sv; echo $(SPARE_SCAN_DIR)/partition/tsa_partition.v; \
	   echo $(SPARE_SCAN_DIR)/tile/tsa_tile.v; echo tb/tsa_xcheck_tb.sv; } > $(SPARE_DIR)/xcheck/xcheck.f
	@for seed in $(XCHECK_SEEDS); do \
	  echo "xcheck-spare: seed $$seed, log in $(SPARE_DIR)/xcheck/xcheck_$$seed.log"; \
	  $(POPPY) sim -f $(SPARE_DIR)/xcheck/xcheck.f --top tsa_xcheck_tb --seed $$seed --threads $(TOOL_THREADS) -nospecify \
	    > $(SPARE_DIR)/xcheck/xcheck_$$seed.log 2>&1 || { tail -20 $(SPARE_DIR)/xcheck/xcheck_$$seed.log; exit 1; }; \
	  grep -q "BENCH PASS" $(SPARE_DIR)/xcheck/xcheck_$$seed.log || { tail -20 $(SPARE_DIR)/xcheck/xcheck_$$seed.log; exit 1; }; \
	  tail -1 $(SPARE_DIR)/xcheck/xcheck_$$seed.log; \
	done

# Prove the spare partition's routed netlist, spares and chains included, equal to the RTL in functional mode
.PHONY: equiv-spare
equiv-spare:
	$(MAKE) equiv-placed PLACED_NETLIST=$(SPARE_PARTITION_DIR)/7_route.v PLACED_EQUIV=$(EQUIV_DIR)/tsa_partition_spare
