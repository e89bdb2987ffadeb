# Four-state simulation with poppy

POPPY ?= poppy
SIM_DIR := build/sim
KIT_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
XCHECK_SEEDS ?= 1 2 3

.PHONY: xcheck

# No control output may be unknown once reset has acted, from three seeds of the four-state start
xcheck: design.json tb/tsa_xcheck_tb.sv
	@mkdir -p $(SIM_DIR)
	@{ for model in $(KIT_CELL_MODELS); do echo "-v $$model"; done; \
	   python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"; \
	   ls models/*.sv; echo tb/tsa_xcheck_tb.sv; } > $(SIM_DIR)/xcheck.f
	@for seed in $(XCHECK_SEEDS); do \
	  echo "xcheck: seed $$seed"; \
	  $(POPPY) sim -f $(SIM_DIR)/xcheck.f --top tsa_xcheck_tb --seed $$seed --threads $(TOOL_THREADS) -nospecify \
	    > $(SIM_DIR)/xcheck_$$seed.log 2>&1 || { tail -20 $(SIM_DIR)/xcheck_$$seed.log; exit 1; }; \
	  grep -q "BENCH PASS" $(SIM_DIR)/xcheck_$$seed.log || { tail -20 $(SIM_DIR)/xcheck_$$seed.log; exit 1; }; \
	  tail -1 $(SIM_DIR)/xcheck_$$seed.log; \
	done

include tools/scan.mk

# Three-tile ring bench on a routed tile netlist, without delays, one poppy run per test.
# The netlists and cell models come from that layout's netlist simulations, in RING_SCAN_DIR.
RING_SCAN_DIR ?= $(SPARE_SCAN_DIR)
RING_DIR ?= $(SPARE_DIR)/ring_sims
RING_TESTS := enumerate alone broadcast bist_one reselect node5 ring_reset lone_reset random
RING_RUNS := $(RING_TESTS:%=ring-sim-%)

.PHONY: ring-sims $(RING_RUNS)

ring-sims: $(RING_RUNS)
	@echo "ring-sims: $(words $(RING_RUNS)) tests pass on the netlist in $(RING_SCAN_DIR)"

$(RING_RUNS): ring-sim-%: design.json tb/tsa_ring_tb.sv tb/tsa_ref_model.sv
	@mkdir -p $(RING_DIR)
	@test -s $(RING_SCAN_DIR)/tile/tsa_tile.v -a -s $(RING_SCAN_DIR)/bist.f \
	  || { echo "$@: run the netlist simulations of that layout first"; exit 1; }
	@{ grep '^-v' $(RING_SCAN_DIR)/bist.f; ls models/*.sv; echo $(RING_SCAN_DIR)/partition/tsa_partition.v; \
	   echo $(RING_SCAN_DIR)/tile/tsa_tile.v; echo +incdir+tests/cases; echo rtl/common/tsa_pkg.sv; \
	   echo tb/tsa_ref_model.sv; echo tb/tsa_ring_tb.sv; } > $(RING_DIR)/$*.f
	@echo "$@: log in $(RING_DIR)/$*.log"
	@$(POPPY) sim -f $(RING_DIR)/$*.f --top tsa_ring_tb --seed $(SCAN_SEED) --threads 4 -nospecify \
	  +test=$* $(if $(filter random,$*),+seed=3) > $(RING_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '^tsa_ring_tb: ' $(RING_DIR)/$*.log | tail -2; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(RING_DIR)/$*.log \
	  || { echo "$@: FAIL"; grep -m5 -i 'error\|fail' $(RING_DIR)/$*.log; exit 1; }
	@echo "$@: PASS"
