# Synthesis and equivalence with gatesyn and eqcheck

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TOOL_THREADS ?= $(or $(THREADS),4)
EQUIV_WALL_S ?= 3600
# Liberty view of the hardened partition; empty synthesizes the tile with the partition's RTL kept as a module
PARTITION_LIB ?=

SYNTH_DIR := build/synth
EQUIV_DIR := build/equiv
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

COMMON_RTL := rtl/common/tsa_pkg.sv $(filter-out rtl/common/tsa_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PARTITION_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TILE_RTL := $(PARTITION_RTL) $(sort $(wildcard rtl/top/*.sv))

comma := ,
space := $(subst x, ,x)
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SLOW_LIBS) $(KIT_LIB)/fakeregfile_128x64.lib))

PARTITION_NETLIST := $(SYNTH_DIR)/tsa_partition/tsa_partition.v
TILE_NETLIST := $(SYNTH_DIR)/tsa_tile/tsa_tile.v

.PHONY: synth-partition synth-tile equiv-partition

synth-partition: $(PARTITION_NETLIST)
synth-tile: $(TILE_NETLIST)

$(PARTITION_NETLIST): $(call stamp,tools/synth.tcl) $(call stamp,constraints/tsa_partition.sdc) $(call stamp,$(PARTITION_RTL))
	@echo "synth: tsa_partition, log in $(@D)/synth.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(GATESYN) tools/synth.tcl partition $(@D) $(TOOL_THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(Note: \[FLOW-040\]|cells|worst slack)" $(@D)/synth.log
	@cat $(@D)/summary.txt

$(TILE_NETLIST): $(call stamp,tools/synth.tcl) $(call stamp,constraints/tsa_tile.sdc) $(call stamp,$(TILE_RTL)) $(PARTITION_LIB)
	@echo "synth: tsa_tile, log in $(@D)/synth.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(GATESYN) tools/synth.tcl tile $(@D) $(TOOL_THREADS) $(PARTITION_LIB) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(Note: \[FLOW-040\]|cells|worst slack)" $(@D)/synth.log
	@cat $(@D)/summary.txt

# Prove the partition's netlist equal to its RTL. eqcheck refuses links and inputs in its own folder,
# so it runs in the real folder with the inputs copied one folder below. The reference holds x where the
# RTL leaves a value open (the findings lines printed first), and the netlist may take any value there.
equiv-partition: $(PARTITION_NETLIST)
	@echo "equiv: tsa_partition, log in $(EQUIV_DIR)/tsa_partition/equiv.log"
	@rm -rf $(EQUIV_DIR)/tsa_partition && mkdir -p $(EQUIV_DIR)/tsa_partition/in
	@cp -r $(SYNTH_DIR)/tsa_partition/stages $(PARTITION_NETLIST) $(EQUIV_DIR)/tsa_partition/in/
	$(GATESYN) ref --top tsa_partition $(addprefix --lib ,$(SLOW_LIBS) $(KIT_LIB)/fakeregfile_128x64.lib) \
		--findings $(EQUIV_DIR)/tsa_partition/in/findings.txt -o $(EQUIV_DIR)/tsa_partition/in/ref.v $(PARTITION_RTL)
	@grep -E "^(x|undriven|full_case|parallel_case|z) " $(EQUIV_DIR)/tsa_partition/in/findings.txt || true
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
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(TOOL_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/tsa_partition/job.yaml
	cd $$(realpath $(EQUIV_DIR)/tsa_partition) && $(EQCHECK) --config job.yaml

# Prove the placed partition, scan stitched and repaired, equal to its RTL in functional mode.
# The chains drive scan_out, which the RTL ties low, so it leaves both sides; scan_en is held at 0.
PLACED_NETLIST := build/pd/tsa_partition/4_placed.v
PLACED_EQUIV := $(EQUIV_DIR)/tsa_partition_placed

.PHONY: equiv-placed

equiv-placed: $(PLACED_NETLIST) $(PARTITION_NETLIST) $(call stamp,scripts/drop_ports.py)
	@echo "equiv: placed tsa_partition, log in $(PLACED_EQUIV)/equiv.log"
	@rm -rf $(PLACED_EQUIV) && mkdir -p $(PLACED_EQUIV)/in
	@cp -r $(SYNTH_DIR)/tsa_partition/stages $(PLACED_EQUIV)/in/
	@python3 scripts/drop_ports.py $(PLACED_NETLIST) $(PLACED_EQUIV)/in/tsa_partition.v --port scan_out
	@$(GATESYN) ref --top tsa_partition $(addprefix --lib ,$(SLOW_LIBS) $(KIT_LIB)/fakeregfile_128x64.lib) \
		--remove-port scan_out --findings $(PLACED_EQUIV)/in/findings.txt -o $(PLACED_EQUIV)/in/ref.v $(PARTITION_RTL)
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
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(TOOL_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; } > $(PLACED_EQUIV)/job.yaml
	cd $$(realpath $(PLACED_EQUIV)) && $(EQCHECK) --config job.yaml
