# Release 1.3 steps run by gatesyn, laypnr and eqcheck
# The patched sources, the rewiring and the splice are in flow/drop.mk.

.PHONY: synth-drop

DROP_SYNTH_DIR := $(DROP_DIR)/synth
DROP_PARTITION_NETLIST := $(DROP_SYNTH_DIR)/tsa_partition/tsa_partition.v
DROP_TILE_NETLIST := $(DROP_SYNTH_DIR)/tsa_tile/tsa_tile.v

synth-drop: $(DROP_PARTITION_NETLIST) $(DROP_TILE_NETLIST)

# Synthesize both patched levels with the copy of the synthesis script, which reads the patched sources beside it
$(DROP_PARTITION_NETLIST): $(DROP_DIR)/synth_inputs.sha256
	@echo "synth: patched tsa_partition, log in $(@D)/synth.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(GATESYN) $(DROP_SRC)/tools/synth.tcl partition $(@D) $(TOOL_THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(Note: \[FLOW-040\]|cells|worst slack)" $(@D)/synth.log || true

$(DROP_TILE_NETLIST): $(DROP_DIR)/synth_inputs.sha256
	@echo "synth: patched tsa_tile, log in $(@D)/synth.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(GATESYN) $(DROP_SRC)/tools/synth.tcl tile $(@D) $(TOOL_THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(Note: \[FLOW-040\]|cells|worst slack)" $(@D)/synth.log || true

# Route each level's changed nets in a scratch session with every other net held, then write the fixed database
DROP_STAGE := flow/drop/route.tcl flow/common/libraries.tcl
DROP_PARTITION_ENV := DROP_LEVEL=tsa_partition DROP_LEVEL_DIR=$(abspath $(DROP_PARTITION_DIR))
DROP_TILE_VIEWS := PD_PARTITION_DIR=$(abspath $(DROP_PARTITION_DIR)) PARTITION_LEF=$(abspath $(DROP_PARTITION_DIR))/tsa_partition.lef
DROP_TILE_ENV := DROP_LEVEL=tsa_tile DROP_LEVEL_DIR=$(abspath $(DROP_TILE_DIR)) $(DROP_TILE_VIEWS)

$(DROP_PARTITION_DIR)/scratch.def: $(DROP_PARTITION_DIR)/pruned.def $(DROP_PARTITION_DIR)/plan.tcl $(call stamp,$(DROP_STAGE))
	$(call run_layout,flow/drop/route.tcl,$(DROP_PARTITION_DIR),route,$(DROP_PARTITION_ENV))

$(DROP_TILE_DIR)/scratch.def: $(DROP_TILE_DIR)/pruned.def $(DROP_TILE_DIR)/plan.tcl $(call stamp,$(DROP_STAGE))
	$(call run_layout,flow/drop/route.tcl,$(DROP_TILE_DIR),route,$(DROP_TILE_ENV))

$(DROP_PARTITION_DIR)/8_final.odb $(DROP_PARTITION_DIR)/final.v &: $(DROP_PARTITION_DIR)/final.def \
  $(call stamp,flow/drop/finish.tcl $(PARTITION_SDC) flow/common/modes.tcl flow/common/stage_report.tcl)
	$(call run_layout,flow/drop/finish.tcl,$(DROP_PARTITION_DIR),finish,$(DROP_PARTITION_ENV))

$(DROP_TILE_DIR)/8_final.odb $(DROP_TILE_DIR)/final.v &: $(DROP_TILE_DIR)/final.def \
  $(DROP_PARTITION_DIR)/tsa_partition_SS.lib $(DROP_PARTITION_DIR)/tsa_partition_FF.lib \
  $(call stamp,flow/drop/finish.tcl $(TILE_SDC) flow/tile/modes.tcl flow/common/modes.tcl flow/common/stage_report.tcl)
	$(call run_layout,flow/drop/finish.tcl,$(DROP_TILE_DIR),finish,$(DROP_TILE_ENV))

# Write each corner's timing view of the 1.3 partition in a session of its own; the SS session also writes the abstract
$(DROP_PARTITION_DIR)/tsa_partition_%.lib: $(DROP_PARTITION_DIR)/8_final.odb $(call stamp,$(PARTITION_SDC)) $(call stamp,flow/partition/views.tcl)
	$(call run_layout,flow/partition/views.tcl,$(DROP_PARTITION_DIR),views_$*,VIEW_CORNER=$* PD_PARTITION_DIR=$(abspath $(DROP_PARTITION_DIR)))

$(DROP_PARTITION_DIR)/tsa_partition.lef: $(DROP_PARTITION_DIR)/tsa_partition_SS.lib

# Prove the 1.3 partition's routed netlist equal to the patched RTL. The hints are 1.0's synthesis, from which
# the routed netlist comes, and both resets are named, since the synchronizer's spare flops match no register
# by name and a register that the reset leaves unset is chosen after it.
# It has a recipe of its own, since the partition's netlist variables also drive 1.0's layout stages.
.PHONY: equiv-drop
DROP_EQUIV := $(EQUIV_DIR)/tsa_partition_drop
DROP_PARTITION_RTL = $(DROP_SRC)/rtl/common/tsa_pkg.sv $(filter-out %/tsa_pkg.sv,$(sort $(wildcard $(DROP_SRC)/rtl/common/*.sv))) \
  $(sort $(wildcard $(DROP_SRC)/rtl/part/*.sv))

equiv-drop: $(DROP_PARTITION_DIR)/final.v $(PARTITION_NETLIST) $(call stamp,scripts/drop_ports.py)
	@echo "equiv: 1.3 tsa_partition, log in $(DROP_EQUIV)/equiv.log"
	@rm -rf $(DROP_EQUIV) && mkdir -p $(DROP_EQUIV)/in
	@cp -r $(SYNTH_DIR)/tsa_partition/stages $(DROP_EQUIV)/in/
	@python3 scripts/drop_ports.py $(DROP_PARTITION_DIR)/final.v $(DROP_EQUIV)/in/tsa_partition.v --port scan_out
	@$(GATESYN) ref --top tsa_partition $(addprefix --lib ,$(SLOW_LIBS) $(KIT_LIB)/fakeregfile_128x64.lib) \
		--remove-port scan_out --findings $(DROP_EQUIV)/in/findings.txt -o $(DROP_EQUIV)/in/ref.v $(DROP_PARTITION_RTL)
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/tsa_partition.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'tsa_partition'"; \
	   echo "verilog_design2_top: 'tsa_partition'"; \
	   echo "liberty_files: [$(EQUIV_LIBS)]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'ring_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "reset: {core_rst_n: 0, ring_rst_n: 0}"; \
	   echo "reset_cycles: 6"; \
	   echo "unset_registers: chosen_after_reset"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(TOOL_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(DROP_EQUIV)/job.yaml
	cd $$(realpath $(DROP_EQUIV)) && $(EQCHECK) --config job.yaml

# Netlist simulations of 1.3 with poppy: scan through every chain and BIST on the 1.3 layouts, the three-tile
# bench of the patched sources on the 1.3 tile's netlist and the four-state reset check on both levels' netlists
.PHONY: netlist-sims-drop ring-sims-drop xcheck-drop

DROP_SCAN_DIR := $(DROP_DIR)/scan

netlist-sims-drop:
	$(MAKE) netlist-sims SCAN_DIR=$(DROP_SCAN_DIR) SCAN_BLOCK_DIR=$(DROP_PARTITION_DIR) \
	  SCAN_TILE_DB=$(DROP_TILE_DIR)/8_final.odb SCAN_TILE_SPEF=$(DROP_TILE_DIR)/final.spef

ring-sims-drop: $(DROP_SRC)/design.json
	$(MAKE) ring-sims-eco ECO_SCAN_DIR=$(DROP_SCAN_DIR) ECO_RING_DIR=$(DROP_DIR)/ring_sims ECO_SRC=$(DROP_SRC)

xcheck-drop:
	@mkdir -p $(DROP_DIR)/xcheck
	@test -s $(DROP_SCAN_DIR)/tile/tsa_tile.v -a -s $(DROP_SCAN_DIR)/bist.f \
	  || { echo "$@: run make netlist-sims-drop first"; exit 1; }
	@{ grep '^-v' $(DROP_SCAN_DIR)/bist.f; ls models/*.sv; echo $(DROP_SCAN_DIR)/partition/tsa_partition.v; \
	   echo $(DROP_SCAN_DIR)/tile/tsa_tile.v; echo tb/tsa_xcheck_tb.sv; } > $(DROP_DIR)/xcheck/xcheck.f
	@for seed in $(XCHECK_SEEDS); do \
	  echo "xcheck-drop: seed $$seed, log in $(DROP_DIR)/xcheck/xcheck_$$seed.log"; \
	  $(POPPY) sim -f $(DROP_DIR)/xcheck/xcheck.f --top tsa_xcheck_tb --seed $$seed --threads $(TOOL_THREADS) -nospecify \
	    > $(DROP_DIR)/xcheck/xcheck_$$seed.log 2>&1 || { tail -20 $(DROP_DIR)/xcheck/xcheck_$$seed.log; exit 1; }; \
	  grep -q "BENCH PASS" $(DROP_DIR)/xcheck/xcheck_$$seed.log || { tail -20 $(DROP_DIR)/xcheck/xcheck_$$seed.log; exit 1; }; \
	  tail -1 $(DROP_DIR)/xcheck/xcheck_$$seed.log; \
	done

# Time every path through each level's changed nets in every mode at SS and FF
.PHONY: paths-drop
paths-drop: $(DROP_PARTITION_DIR)/reports/new_paths.rpt $(DROP_TILE_DIR)/reports/new_paths.rpt

$(DROP_PARTITION_DIR)/reports/new_paths.rpt: $(DROP_PARTITION_DIR)/8_final.odb $(call stamp,flow/drop/paths.tcl)
	$(call run_layout,flow/drop/paths.tcl,$(DROP_PARTITION_DIR),paths,$(DROP_PARTITION_ENV))

$(DROP_TILE_DIR)/reports/new_paths.rpt: $(DROP_TILE_DIR)/8_final.odb $(call stamp,flow/drop/paths.tcl)
	$(call run_layout,flow/drop/paths.tcl,$(DROP_TILE_DIR),paths,$(DROP_TILE_ENV))
