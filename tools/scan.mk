# Netlist simulations of scan and BIST with poppy

SCAN_DIR := build/scan
SCAN_SEED ?= 1
SCAN_STAGGER_PS ?= 400
SCAN_CHAIN_COUNT := 40
SCAN_BAD_CHAIN ?= 17
BIST_BAD_MACRO ?= u_assembly.u_buffers.g_buffer[1].u_frame_buffer.u_macro
BIST_BAD_BIT ?= 37
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v) $(KIT_CELL_DIR)/empty.v

# Layouts to simulate: the routed tile once it exists, else its clock tree
# SCAN_BLOCK_DIR names the partition's layout and views, which a later release may replace.
SCAN_BLOCK_DIR ?= $(PD_PARTITION_DIR)
SCAN_PARTITION_DB := $(SCAN_BLOCK_DIR)/8_final.odb
SCAN_PARTITION_SPEF := $(SCAN_BLOCK_DIR)/final.spef
SCAN_TILE_DB := $(firstword $(wildcard $(PD_TILE_DIR)/8_final.odb) $(PD_TILE_DIR)/5_cts.odb)
SCAN_TILE_SPEF := $(if $(filter %/8_final.odb,$(SCAN_TILE_DB)),$(PD_TILE_DIR)/final.spef)

SCAN_PARTITION := $(SCAN_DIR)/partition/tsa_partition
SCAN_TILE := $(SCAN_DIR)/tile/tsa_tile
SCAN_PARTS := u_part_nw u_part_ne u_part_sw u_part_se
SCAN_CHAINS := $(SCAN_DIR)/tsa_scan_chains.svh

# Corners of the delays, SS on the slow side of its SDF triples and FF on the fast side
SCAN_CORNERS := SS FF
SCAN_TRIPLE_SS := max
SCAN_TRIPLE_FF := min

# Shift runs: each corner with scan_in changing early and late after the rising edge of scan_clk
SCAN_IN_EARLY_NS ?= 0.1
SCAN_IN_LATE_NS ?= 2.4
SCAN_SIMS := $(foreach corner,$(SCAN_CORNERS),scan-sim-$(corner)-late scan-sim-$(corner)-early)

.PHONY: netlist-sims $(SCAN_SIMS) scan-sim-zero scan-r7 scan-bad scan-sim-refused scan-delay-line bist-sim bist-bad

netlist-sims: scan-sim-zero $(SCAN_SIMS) scan-r7 scan-bad scan-sim-refused scan-delay-line bist-sim bist-bad
	@echo "netlist-sims: every run ended as expected"

# Track the layouts by name and date instead of naming them as prerequisites, so that a simulation
# never starts the layout flow; a missing layout fails the run
SCAN_LAYOUT_FILES := $(SCAN_PARTITION_DB) $(SCAN_PARTITION_SPEF) $(SCAN_TILE_DB) $(SCAN_TILE_SPEF) \
  $(SCAN_BLOCK_DIR)/tsa_partition.lef $(foreach corner,$(SCAN_CORNERS),$(SCAN_BLOCK_DIR)/tsa_partition_$(corner).lib)
SCAN_LAYOUT_STATE := $(shell stat -c '%n %Y' $(SCAN_LAYOUT_FILES) 2>&1)

.PHONY: scan-layouts
scan-layouts:

$(SCAN_DIR)/layouts.txt: scan-layouts
	@mkdir -p $(@D)
	@for file in $(SCAN_LAYOUT_FILES); do test -f $$file || { echo "scan: $$file is missing, the layout must be built first"; exit 1; }; done
	@echo '$(SCAN_LAYOUT_STATE)' | cmp -s - $@ || echo '$(SCAN_LAYOUT_STATE)' > $@

# Delays of each corner from the routed databases, one corner a session, and the netlist from the SS session
SCAN_PARTITION_SDF := $(foreach corner,$(SCAN_CORNERS),$(SCAN_PARTITION)_$(corner).sdf)
SCAN_TILE_SDF := $(foreach corner,$(SCAN_CORNERS),$(SCAN_TILE)_$(corner).sdf)

$(SCAN_PARTITION_SDF): $(SCAN_PARTITION)_%.sdf: $(SCAN_DIR)/layouts.txt flow/common/write_sdf.tcl flow/common/libraries.tcl
	@mkdir -p $(@D)
	@echo "sdf: $(SCAN_PARTITION_DB) at $* with $(SCAN_PARTITION_SPEF)"
	@rm -f $@
	@$(LAYOUT_ENV) SDF_CORNER=$* SDF_DB=$(abspath $(SCAN_PARTITION_DB)) SDF_SPEF=$(abspath $(SCAN_PARTITION_SPEF)) \
	  SDF_NETLIST=$(if $(filter SS,$*),$(abspath $(SCAN_PARTITION)).v) SDF_FILE=$(abspath $@) \
	  $(LAYPNR) -exit flow/common/write_sdf.tcl > $(@D)/sdf_$*.log 2>&1 || { tail -20 $(@D)/sdf_$*.log; exit 1; }
	@grep '^sdf:' $(@D)/sdf_$*.log
	@test -s $@

$(SCAN_PARTITION).v: $(SCAN_PARTITION)_SS.sdf

$(SCAN_TILE_SDF): $(SCAN_TILE)_%.sdf: $(SCAN_DIR)/layouts.txt flow/common/write_sdf.tcl flow/common/libraries.tcl
	@mkdir -p $(@D)
	@echo "sdf: $(SCAN_TILE_DB) at $* $(if $(SCAN_TILE_SPEF),with $(SCAN_TILE_SPEF),with parasitics estimated from the placement)"
	@rm -f $@
	@$(LAYOUT_ENV) SDF_CORNER=$* SDF_DB=$(abspath $(SCAN_TILE_DB)) SDF_SPEF=$(if $(SCAN_TILE_SPEF),$(abspath $(SCAN_TILE_SPEF))) \
	  SDF_BLOCK_LEF=$(abspath $(SCAN_BLOCK_DIR))/tsa_partition.lef SDF_BLOCK_LIB=$(abspath $(SCAN_BLOCK_DIR))/tsa_partition_$*.lib \
	  SDF_NETLIST=$(if $(filter SS,$*),$(abspath $(SCAN_TILE)).v) SDF_FILE=$(abspath $@) \
	  $(LAYPNR) -exit flow/common/write_sdf.tcl > $(@D)/sdf_$*.log 2>&1 || { tail -20 $(@D)/sdf_$*.log; exit 1; }
	@grep '^sdf:' $(@D)/sdf_$*.log
	@test -s $@

$(SCAN_TILE).v: $(SCAN_TILE)_SS.sdf

# The partitions are timed from their own file, so the tile's file loses their pin-to-pin arcs. The
# simulator resolves no wire that ends at a partition pin, so each wire into a pin is added to the
# wires behind that pin in the partition copy's own file.
SCAN_SDF_SPLIT := $(SCAN_DIR)/sdf_%/tsa_tile_top.sdf $(foreach part,$(SCAN_PARTS),$(SCAN_DIR)/sdf_%/$(part).sdf)

$(SCAN_SDF_SPLIT): $(SCAN_TILE)_%.sdf $(SCAN_PARTITION)_%.sdf scripts/sdf_block_wires.py
	@python3 scripts/sdf_block_wires.py $(SCAN_TILE)_$*.sdf $(SCAN_PARTITION)_$*.sdf --celltype tsa_partition \
	  $(addprefix --instance ,$(SCAN_PARTS)) --out-dir $(SCAN_DIR)/sdf_$* --top-name tsa_tile_top.sdf

# Chain lengths and parities, the shift group of every flop, and one flop clock of each group
$(SCAN_CHAINS): $(SCAN_TILE).v $(SCAN_PARTITION).v scripts/scan_chains.py
	@python3 scripts/scan_chains.py --netlist $(SCAN_TILE).v --top tsa_tile --chains $(SCAN_CHAIN_COUNT) --groups 5 \
	  --block $(SCAN_PARTITION).v:tsa_partition:10 --svh $@ --probes $(SCAN_DIR)/tsa_scan_probes.svh \
	  --report $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/chains.log || { cat $(SCAN_DIR)/chains.log; exit 1; }
	@grep '^scan_chains:' $(SCAN_DIR)/chains.log

# Kit cell models under the LVT and SLVT names, made beside the build and never kept in the repository
$(SCAN_DIR)/cells/done: $(KIT_CELL_FILES)
	@mkdir -p $(@D)
	@for vt in L SL; do for model in $(KIT_CELL_FILES); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; done; done
	@touch $@

# File lists: cells, memory models, the partition, then the given tile netlist and bench
define scan_files
	@{ for model in $(KIT_CELL_FILES) $$(ls $(SCAN_DIR)/cells/*.v); do echo "-v $$model"; done; \
	   ls models/*.sv; echo $(SCAN_PARTITION).v; echo $(2); echo +incdir+$(SCAN_DIR); echo $(3); } > $(1)
endef

# Run one bench: name, file list, top, options; the log is kept and its verdict line shown
define scan_run
	@echo "$(1): log in $(SCAN_DIR)/$(1).log"
	@start=$$(date +%s); \
	  $(POPPY) sim -f $(2) --top $(3) --seed $(SCAN_SEED) --threads $(TOOL_THREADS) $(4) > $(SCAN_DIR)/$(1).log 2>&1; \
	  echo $$? > $(SCAN_DIR)/$(1).status; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"
	@grep -E '^(\[[0-9]+\] (scan|flush|unload|capture|stagger|bist|R7|FAIL)|SCAN |BIST )' $(SCAN_DIR)/$(1).log | tail -40 || true
endef

# Delays of one corner: each scope with its file, the files alone, and the simulator's options
scan_sdf_files = tsa_scan_tb.dut=$(SCAN_DIR)/sdf_$(1)/tsa_tile_top.sdf \
  $(foreach part,$(SCAN_PARTS),tsa_scan_tb.dut.$(part)=$(SCAN_DIR)/sdf_$(1)/$(part).sdf)
scan_sdf_inputs = $(foreach item,$(call scan_sdf_files,$(1)),$(lastword $(subst =, ,$(item))))
scan_sdf = -sdf_port_wires $(addprefix -sdf $(SCAN_TRIPLE_$(1)):,$(call scan_sdf_files,$(1)))

# Verdict of one run from its log and status, and of a run on the delays of one corner
scan_check = python3 tools/scan_verdict.py $(1) --log $(SCAN_DIR)/$(1).log --status $(SCAN_DIR)/$(1).status
scan_verdict = $(call scan_check,$(1)) $(addprefix --sdf ,$(call scan_sdf_files,$(2)))

SCAN_INPUTS := $(SCAN_CHAINS) $(SCAN_DIR)/cells/done tb/tsa_scan_tb.sv tools/scan_verdict.py

# Shift, capture and unload on the layout's delays, at both corners and both scan_in times. Every
# timing check must hold, every cell must be annotated, and all chains must pass the flush and unload.
scan_corner = $(firstword $(subst -, ,$*))
scan_in_ns = $(if $(filter early,$(lastword $(subst -, ,$*))),$(SCAN_IN_EARLY_NS),$(SCAN_IN_LATE_NS))

$(SCAN_SIMS): scan-sim-%: $(SCAN_INPUTS) $(foreach corner,$(SCAN_CORNERS),$(call scan_sdf_inputs,$(corner)))
	$(call scan_files,$(SCAN_DIR)/scan.f,$(SCAN_TILE).v,tb/tsa_scan_tb.sv)
	$(call scan_run,$@,$(SCAN_DIR)/scan.f,tsa_scan_tb,$(call scan_sdf,$(scan_corner)) -tchk_xgen \
	  -tchk_report $(SCAN_DIR)/$@.tchk +scan_in_at=$(scan_in_ns) +stagger_ps=$(SCAN_STAGGER_PS))
	@$(call scan_verdict,$@,$(scan_corner)) --tchk $(SCAN_DIR)/$@.tchk --chains $(SCAN_CHAIN_COUNT)

# The same without delays
scan-sim-zero: $(SCAN_INPUTS)
	$(call scan_files,$(SCAN_DIR)/scan.f,$(SCAN_TILE).v,tb/tsa_scan_tb.sv)
	$(call scan_run,scan-sim-zero,$(SCAN_DIR)/scan.f,tsa_scan_tb,-nospecify)
	@$(call scan_check,scan-sim-zero) --chains $(SCAN_CHAIN_COUNT)

# scan_en outside its window must give a spurious group clock edge: 1 ns into a shift pulse,
# and 5.0 ns after the capture edge, while the slow delay line still holds the last taps high
scan-r7: $(SCAN_INPUTS) $(call scan_sdf_inputs,SS)
	$(call scan_files,$(SCAN_DIR)/scan.f,$(SCAN_TILE).v,tb/tsa_scan_tb.sv)
	$(call scan_run,scan-r7-early,$(SCAN_DIR)/scan.f,tsa_scan_tb,$(call scan_sdf,SS) -tchk_xgen +r7=early +shift_pulses=24)
	$(call scan_run,scan-r7-late,$(SCAN_DIR)/scan.f,tsa_scan_tb,$(call scan_sdf,SS) -tchk_xgen +r7=late +shift_pulses=24)
	@status=0; for run in early late; do \
	  $(call scan_verdict,scan-r7-$$run,SS) --annotation-only || status=1; \
	  if grep -q 'FAIL spurious edge' $(SCAN_DIR)/scan-r7-$$run.log; then echo "scan-r7: the $$run case is detected"; \
	  else echo "scan-r7: the $$run case was not detected"; status=1; fi; done; exit $$status

# A chain cut inside the top must fail
scan-bad: $(SCAN_INPUTS) scripts/tie_pin.py
	@python3 scripts/tie_pin.py $(SCAN_TILE).v $(SCAN_DIR)/tsa_tile_bad_chain.v --chain-report $(SCAN_DIR)/chains.txt \
	  --chain $(SCAN_BAD_CHAIN) --pin SI
	$(call scan_files,$(SCAN_DIR)/scan_bad.f,$(SCAN_DIR)/tsa_tile_bad_chain.v,tb/tsa_scan_tb.sv)
	$(call scan_run,scan-bad,$(SCAN_DIR)/scan_bad.f,tsa_scan_tb,-nospecify)
	@grep -q '^SCAN FAIL' $(SCAN_DIR)/scan-bad.log && grep -q 'FAIL chain $(SCAN_BAD_CHAIN) ' $(SCAN_DIR)/scan-bad.log \
	  || { echo "scan-bad: the cut chain was not found"; exit 1; }
	@echo "scan-bad: the cut chain $(SCAN_BAD_CHAIN) is refused"

# The verdict must refuse a run whose partition SDF is missing, one with a partition cell left out of
# its SDF, and one that compares no chain. Each run is short, since annotation comes first.
SCAN_BAD_SDF_INSTANCE ?= u_ordering.u_deferral.older_q[6][12]$$_SDFF_PP0_
SCAN_REFUSED := $(SCAN_DIR)/refused/u_part_nw.sdf
scan_refused_sdf = $(subst $(SCAN_DIR)/sdf_SS/u_part_nw.sdf,$(SCAN_REFUSED),$(call scan_sdf,SS))
scan_refused_files = $(addprefix --sdf ,$(subst $(SCAN_DIR)/sdf_SS/u_part_nw.sdf,$(SCAN_REFUSED),$(call scan_sdf_files,SS)))

# Run a verdict that must fail, and for the reason given
define scan_refused
	@if $(2) > $(SCAN_DIR)/$(1).verdict; then cat $(SCAN_DIR)/$(1).verdict; echo "scan-sim-refused: $(1) was accepted"; exit 1; fi
	@grep -q '$(3)' $(SCAN_DIR)/$(1).verdict \
	  || { cat $(SCAN_DIR)/$(1).verdict; echo "scan-sim-refused: $(1) was refused, but not for '$(3)'"; exit 1; }
	@echo "scan-sim-refused: $(1) is refused: $$(grep -m1 '$(3)' $(SCAN_DIR)/$(1).verdict | cut -d: -f2- | cut -c1-150)"
endef

scan-sim-refused: $(SCAN_INPUTS) $(call scan_sdf_inputs,SS) scripts/sdf_drop_cells.py
	@mkdir -p $(dir $(SCAN_REFUSED))
	$(call scan_files,$(SCAN_DIR)/scan.f,$(SCAN_TILE).v,tb/tsa_scan_tb.sv)
	@rm -f $(SCAN_REFUSED)
	$(call scan_run,scan-refused-missing,$(SCAN_DIR)/scan.f,tsa_scan_tb,$(scan_refused_sdf) +shift_pulses=2)
	$(call scan_refused,scan-refused-missing,$(call scan_check,scan-refused-missing) $(scan_refused_files) --annotation-only,is missing or empty)
	@python3 scripts/sdf_drop_cells.py $(SCAN_DIR)/sdf_SS/u_part_nw.sdf $(SCAN_REFUSED) --instance '$(SCAN_BAD_SDF_INSTANCE)'
	$(call scan_run,scan-refused-cell,$(SCAN_DIR)/scan.f,tsa_scan_tb,$(scan_refused_sdf) +shift_pulses=2)
	$(call scan_refused,scan-refused-cell,$(call scan_check,scan-refused-cell) $(scan_refused_files) --annotation-only,1 not)
	$(call scan_run,scan-refused-chains,$(SCAN_DIR)/scan.f,tsa_scan_tb,$(call scan_sdf,SS) +shift_pulses=2)
	$(call scan_refused,scan-refused-chains,$(call scan_verdict,scan-refused-chains,SS) --chains $(SCAN_CHAIN_COUNT),compared no chains)

# The tile's layout lost the HB4 delay line, so every group shifts within a few hundred picoseconds.
# This copy puts the line back with 80 ps a cell (about 800 ps a step at SS) to run the shift, the
# capture and both R7 cases across the intended offsets until the layout holds the line again.
SCAN_DELAY_LINE_SDF = $(call scan_sdf,SS) -sdf max:tsa_scan_tb.dut=$(SCAN_DIR)/delay_line.sdf

scan-delay-line: $(SCAN_INPUTS) $(call scan_sdf_inputs,SS) scripts/add_delay_line.py
	@if grep -q 'u_test_clocks\.g_line\[' $(SCAN_TILE).v; then \
	  echo "scan-delay-line: the layout holds its delay line, so the shift runs and scan-r7 cover these runs"; exit 0; fi; \
	  $(MAKE) --no-print-directory scan-delay-line-runs

.PHONY: scan-delay-line-runs
scan-delay-line-runs: $(SCAN_INPUTS) $(call scan_sdf_inputs,SS)
	@python3 scripts/add_delay_line.py $(SCAN_TILE).v $(SCAN_DIR)/tsa_tile_delay_line.v --sdf $(SCAN_DIR)/delay_line.sdf
	$(call scan_files,$(SCAN_DIR)/scan_delay_line.f,$(SCAN_DIR)/tsa_tile_delay_line.v,tb/tsa_scan_tb.sv)
	$(call scan_run,scan-delay-line,$(SCAN_DIR)/scan_delay_line.f,tsa_scan_tb,$(SCAN_DELAY_LINE_SDF) -tchk_xgen -tchk_report $(SCAN_DIR)/scan-delay-line.tchk +stagger_ps=$(SCAN_STAGGER_PS))
	$(call scan_run,scan-delay-line-r7-early,$(SCAN_DIR)/scan_delay_line.f,tsa_scan_tb,$(SCAN_DELAY_LINE_SDF) -tchk_xgen +r7=early +shift_pulses=24)
	$(call scan_run,scan-delay-line-r7-late,$(SCAN_DIR)/scan_delay_line.f,tsa_scan_tb,$(SCAN_DELAY_LINE_SDF) -tchk_xgen +r7=late +shift_pulses=24)
	@violations=$$(tail -n +2 $(SCAN_DIR)/scan-delay-line.tchk | wc -l); echo "scan-delay-line: $$violations timing check violations"; \
	  status=0; \
	  grep -q '^SCAN PASS' $(SCAN_DIR)/scan-delay-line.log && test $$violations -eq 0 || { echo "scan-delay-line: the shift run failed"; status=1; }; \
	  for run in early late; do \
	  if grep -q 'FAIL spurious edge' $(SCAN_DIR)/scan-delay-line-r7-$$run.log; then echo "scan-delay-line: the $$run R7 case is detected"; \
	  else echo "scan-delay-line: the $$run R7 case was not detected"; status=1; fi; done; exit $$status

# BIST of all 34 macros in functional mode, zero delay
bist-sim: $(SCAN_DIR)/cells/done $(SCAN_TILE).v $(SCAN_PARTITION).v tb/tsa_bist_gate_tb.sv
	$(call scan_files,$(SCAN_DIR)/bist.f,$(SCAN_TILE).v,tb/tsa_bist_gate_tb.sv)
	$(call scan_run,bist-sim,$(SCAN_DIR)/bist.f,tsa_bist_gate_tb,-nospecify)
	@test $$(cat $(SCAN_DIR)/bist-sim.status) -eq 0 && grep -q '^BIST PASS' $(SCAN_DIR)/bist-sim.log \
	  || { echo "bist-sim: FAIL"; exit 1; }

# A frame buffer with one data bit tied must be reported by the top's engine
bist-bad: $(SCAN_DIR)/cells/done $(SCAN_TILE).v $(SCAN_PARTITION).v tb/tsa_bist_gate_tb.sv scripts/tie_pin.py
	@python3 scripts/tie_pin.py $(SCAN_TILE).v $(SCAN_DIR)/tsa_tile_bad_macro.v --instance '$(BIST_BAD_MACRO)' \
	  --pin wd_in --bit $(BIST_BAD_BIT)
	$(call scan_files,$(SCAN_DIR)/bist_bad.f,$(SCAN_DIR)/tsa_tile_bad_macro.v,tb/tsa_bist_gate_tb.sv)
	$(call scan_run,bist-bad,$(SCAN_DIR)/bist_bad.f,tsa_bist_gate_tb,-nospecify)
	@grep -q '^BIST FAIL' $(SCAN_DIR)/bist-bad.log && grep -q 'FAIL BIST of node 4 reports failing macros 02' $(SCAN_DIR)/bist-bad.log \
	  || { echo "bist-bad: the faulty frame buffer was not reported"; exit 1; }
	@echo "bist-bad: the faulty frame buffer is reported"
