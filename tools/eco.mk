# Release 1.1 ECO steps run by gatesyn, laypnr and eqcheck
# The patched sources, the cone copy and the GDS merge are in flow/eco.mk.

.PHONY: synth-eco equiv-eco

synth-eco: $(ECO_SYNTH_NETLIST)

# Synthesize the patched tile with the copy of the synthesis script, which reads the patched sources beside it
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth_inputs.sha256
	@echo "synth: patched tsa_tile, log in $(@D)/synth.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(GATESYN) $(ECO_SRC)/tools/synth.tcl tile $(@D) $(TOOL_THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(Note: \[FLOW-040\]|cells|worst slack)" $(@D)/synth.log || true
	@cat $(@D)/summary.txt

# Write the netlist of 1.0's routed tile, which the cone copy edits
$(ECO_TILE_DIR)/start.v: $(PD_TILE_DIR)/7_route.odb $(call stamp,flow/eco/start_netlist.tcl)
	$(call run_layout,flow/eco/start_netlist.tcl,$(ECO_TILE_DIR),start,$(ECO_ENV))

# Copy the cones into 1.0's routed tile, place the new cells with every other cell locked, and route what changed
$(ECO_TILE_DIR)/7_route.odb $(ECO_TILE_DIR)/7_route.v &: $(PD_TILE_DIR)/7_route.odb $(ECO_TILE_DIR)/edits.tcl \
  $(call stamp,flow/eco/ring_select.tcl) $(call stamp,tools/eco_open_edits.tcl) $(call stamp,tools/eco_close_edits.tcl) \
  $(call stamp,$(TILE_SDC)) $(call stamp,flow/tile/modes.tcl) $(call stamp,flow/common/modes.tcl) $(call stamp,flow/common/stage_report.tcl) \
  $(PD_PARTITION_DIR)/tsa_partition_SS.lib $(PD_PARTITION_DIR)/tsa_partition_FF.lib
	$(call run_layout,flow/eco/ring_select.tcl,$(ECO_TILE_DIR),eco,$(ECO_ENV))

# Fill and write the final layout with 1.0's finishing script, pointed at the ECO's folder
$(ECO_TILE_DIR)/8_final.odb $(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/final.v &: $(ECO_TILE_DIR)/7_route.odb \
  $(call stamp,flow/tile/finish.tcl) $(call stamp,flow/tile/modes.tcl)
	$(call run_layout,flow/tile/finish.tcl,$(ECO_TILE_DIR),finish,PD_TILE_DIR=$(abspath $(ECO_TILE_DIR)))

# Compare the ECO's routed netlist with the patched RTL in functional mode, with the partitions as boxes.
# The synthesis stages name the partitions as modules and cannot guide it, so the resets are named instead.
# The chains drive scan_out, which the RTL ties low, so it leaves both sides; scan_en and test_mode are held at 0.
ECO_EQUIV := $(EQUIV_DIR)/tsa_tile_eco

equiv-eco: $(ECO_TILE_DIR)/7_route.v $(ECO_SYNTH_NETLIST) $(call stamp,scripts/drop_ports.py)
	@echo "equiv: ECO tsa_tile, log in $(ECO_EQUIV)/equiv.log"
	@rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/in
	@python3 scripts/drop_ports.py $(ECO_TILE_DIR)/7_route.v $(ECO_EQUIV)/in/tsa_tile.v --port scan_out
	@$(GATESYN) ref --top tsa_tile $(addprefix --lib ,$(SLOW_LIBS) $(KIT_LIB)/fakeram_256x128.lib) \
		--blackbox tsa_partition --remove-port scan_out --findings $(ECO_EQUIV)/in/findings.txt -o $(ECO_EQUIV)/in/ref.v \
		$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")
	@grep -E "^(x|undriven|full_case|parallel_case|z) " $(ECO_EQUIV)/in/findings.txt || true
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/tsa_tile.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'tsa_tile'"; \
	   echo "verilog_design2_top: 'tsa_tile'"; \
	   echo "liberty_files: [$(EQUIV_LIBS), '$(KIT_LIB)/fakeram_256x128.lib']"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'ring_clk', 'scan_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "reset: {core_rst_n: 0, ring_rst_n: 0}"; \
	   echo "reset_cycles: 6"; \
	   echo "threads: $(TOOL_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(ECO_EQUIV)/job.yaml
	cd $$(realpath $(ECO_EQUIV)) && $(EQCHECK) --config job.yaml

# Three-tile ring bench on the ECO's routed netlist, without delays, one poppy run per test, three at a time.
# The netlists and cell models come from make netlist-sims-eco. On 1.0's netlist the bench must fail.
ECO_RING_DIR := $(ECO_DIR)/ring_sims
ECO_SCAN_DIR := $(ECO_DIR)/scan
ECO_RING_TESTS := enumerate alone broadcast bist_one reselect node5 ring_reset lone_reset random
ECO_RING_RUNS := $(ECO_RING_TESTS:%=ring-sim-%)

.PHONY: ring-sims-eco ring-sims-eco-bad $(ECO_RING_RUNS)

ring-sims-eco: $(ECO_RING_RUNS)
	@echo "ring-sims-eco: $(words $(ECO_RING_RUNS)) tests pass on the ECO's netlist"

# List the cell models, macro models, netlists and bench of one run
ring_files = { grep '^-v' $(ECO_SCAN_DIR)/bist.f; ls models/*.sv; echo $(ECO_SCAN_DIR)/partition/tsa_partition.v; echo $(2); \
  echo +incdir+$(ECO_SRC)/tests/cases; echo $(ECO_SRC)/rtl/common/tsa_pkg.sv; \
  echo $(ECO_SRC)/tb/tsa_ref_model.sv; echo $(ECO_SRC)/tb/tsa_ring_tb.sv; } > $(1)

$(ECO_RING_RUNS): ring-sim-%: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_RING_DIR)
	@test -s $(ECO_SCAN_DIR)/tile/tsa_tile.v -a -s $(ECO_SCAN_DIR)/bist.f \
	  || { echo "$@: run make netlist-sims-eco first"; exit 1; }
	@$(call ring_files,$(ECO_RING_DIR)/$*.f,$(ECO_SCAN_DIR)/tile/tsa_tile.v)
	@echo "$@: log in $(ECO_RING_DIR)/$*.log"
	@$(POPPY) sim -f $(ECO_RING_DIR)/$*.f --top tsa_ring_tb --seed $(SCAN_SEED) --threads 4 -nospecify \
	  +test=$* $(if $(filter random,$*),+seed=3) > $(ECO_RING_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '^tsa_ring_tb: ' $(ECO_RING_DIR)/$*.log | tail -2; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(ECO_RING_DIR)/$*.log \
	  || { echo "$@: FAIL"; grep -m5 -i 'error\|fail' $(ECO_RING_DIR)/$*.log; exit 1; }
	@echo "$@: PASS"

# 1.0's routed netlist has no tile selection, so the enumeration test must fail on it
ring-sims-eco-bad: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_RING_DIR)
	@test -s $(SCAN_DIR)/tile/tsa_tile.v || { echo "$@: run make netlist-sims first"; exit 1; }
	@$(call ring_files,$(ECO_RING_DIR)/bad.f,$(SCAN_DIR)/tile/tsa_tile.v)
	@echo "$@: the bench on 1.0's netlist must fail, log in $(ECO_RING_DIR)/bad.log"
	@if $(POPPY) sim -f $(ECO_RING_DIR)/bad.f --top tsa_ring_tb --seed $(SCAN_SEED) --threads 4 -nospecify \
	  +test=enumerate > $(ECO_RING_DIR)/bad.log 2>&1 && grep -q '^BENCH PASS' $(ECO_RING_DIR)/bad.log; then \
	  echo "$@: the bench passed on 1.0's netlist"; exit 1; fi
	@grep -q '^BENCH PASS' $(ECO_RING_DIR)/bad.log && exit 1 || true
	@echo "$@: the bench fails on 1.0's netlist"
