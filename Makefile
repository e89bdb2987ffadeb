# Time-surface accumulator tile

SHELL := /bin/bash
.DEFAULT_GOAL := all
export THREADS ?= 4

# Content stamps of the sources
# A stage depends on the stamps of its scripts and inputs, which change only
# with a file's content, so a fresh checkout or an edit that leaves a file as
# it was rebuilds nothing. Built files keep their dates.
STAMP_DIR := build/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv -f $@.$$$$ $@; }

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include tools/layout.mk
include tools/sim.mk
include flow/eco.mk
include tools/eco.mk
include flow/spare.mk
include tools/spare.mk
include flow/spare_checks.mk
include flow/power_model.mk
include flow/port_paths.mk
include flow/drop.mk
include tools/drop.mk
include flow/mask_list.mk
include flow/drop_bench.mk

.PHONY: all model bench bench-partition bench-mutants signoff-early ci signoff

all: bench synth-partition synth-tile

# Ordering protocol models (outside CI)
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	sh model/run_models.sh

# Testbench and configuration checks of both levels
bench:
	signoff run signoff/tsa_tile.toml --only lock,design,bench --out build/signoff/bench-tile

bench-partition:
	signoff run signoff/tsa_partition.toml --only lock,design,bench --out build/signoff/bench-partition

# The same with mutants and coverage, drawn over the RTL of both levels through the tile's bench
bench-mutants:
	signoff run signoff/tsa_tile.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/bench-mutants

# Constraints and taps of both levels before routing, each on its placed layout
signoff-early: $(PD_PARTITION_DIR)/4_placed.def $(PD_TILE_DIR)/4_placed.def \
  $(addprefix $(PD_PARTITION_DIR)/tsa_partition_,SS.lib TT.lib FF.lib)
	signoff run signoff/tsa_partition.toml -j $(THREADS) --early $(PD_PARTITION_DIR)/4_placed.def --out build/signoff/early-partition
	signoff run signoff/tsa_tile.toml -j $(THREADS) --early $(PD_TILE_DIR)/4_placed.def --out build/signoff/early-tile

# Continuous integration in two lines that run side by side: the benches of 1.0 and the ECO with mutants and
# coverage, the four-state reset check and the bench of 1.3's patched RTL; and the partition's flow through
# placement with its integrity
# checks, equivalence of that flow's last netlist, early sign-off of both levels and the floorplan checks.
# The patched sources are copied first, and every content stamp is written under a name of its own.
.PHONY: ci-bench ci-flow
ci:
	$(MAKE) eco-src drop-src
	$(MAKE) -j 2 ci-bench ci-flow
	@echo "ci: every step passed"

ci-bench:
	$(MAKE) -j 1 bench-mutants bench-eco bench-partition xcheck bench-drop-ci

ci-flow:
	$(MAKE) -j 1 place-partition integrity-partition integrity-bad equiv-placed signoff-early check-floorplan

# Sign-off from a clean build: both levels of 1.0 to GDS, then four lines side by side. The first runs
# the sign-off command on the partition and then on the tile, the project's own checks and netlist
# simulations. The second builds the 1.1 ECO on 1.0's routed tile, runs the same checks and simulations
# with the three-tile bench on its netlist, and signs the ECO off once the partition's own sign-off run
# has ended, since the tile's levels check and its power read that run. The third builds release 1.2's
# partition on 1.0's routed partition and signs it off, builds 1.2's tile on 1.1's routed tile once the
# second line has built it, runs the checks and simulations on 1.2's layouts and then signs 1.2's tile
# off. The fourth builds release 1.3's partition as soon as 1.2's partition is built and its tile as soon as
# 1.2's tile is, and runs 1.3's checks, simulations and sign-off ahead of the other lines' re-checks. It leaves
# out make equiv-drop, on which the equivalence checker gives no answer within its hour (R023). The
# bench's run on 1.0's netlist, which must fail, waits for every line, since the first writes that netlist.
# Each step runs even when an earlier one fails, and the target fails if any did.
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3

PARTITION_SIGNED := build/signoff/partition_run_ended
ECO_BUILT := build/signoff/eco_layout_ended
SPARE_PARTITION_BUILT := build/signoff/spare_partition_ended
SPARE_TILE_BUILT := build/signoff/spare_tile_ended
PARTITION_WAIT_S ?= 14400

signoff:
	@status=0; \
	$(MAKE) layout || status=1; \
	rm -f $(PARTITION_SIGNED) $(ECO_BUILT) $(SPARE_PARTITION_BUILT) $(SPARE_TILE_BUILT); \
	$(MAKE) -j 4 -k signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 || status=1; \
	$(MAKE) -k ring-sims-eco-bad reports-spare reports-drop || status=1; \
	exit $$status

# The three lines are parts of make signoff, which clears the marks that the partition's run has ended
# and that the ECO's layout is built
signoff-1.0:
	@status=0; \
	signoff run signoff/tsa_partition.toml -j $(THREADS) || status=1; \
	mkdir -p $(dir $(PARTITION_SIGNED)) && touch $(PARTITION_SIGNED); \
	signoff run signoff/tsa_tile.toml -j $(THREADS) || status=1; \
	$(MAKE) -k checks checks-bad || status=1; \
	$(MAKE) -k netlist-sims xcheck || status=1; \
	exit $$status

signoff-1.1:
	@status=0; \
	$(MAKE) eco eco-cones-bad || status=1; \
	mkdir -p $(dir $(ECO_BUILT)) && touch $(ECO_BUILT); \
	$(MAKE) -k checks-eco netlist-sims-eco || status=1; \
	$(MAKE) -k ring-sims-eco || status=1; \
	waited=0; \
	while [ ! -e $(PARTITION_SIGNED) ] && [ $$waited -lt $(PARTITION_WAIT_S) ]; do sleep 30; waited=$$((waited + 30)); done; \
	if [ -e $(PARTITION_SIGNED) ]; then \
	  signoff run signoff/tsa_tile_ring_eco.toml -j $(THREADS) || status=1; \
	else \
	  echo "signoff-1.1: the partition's sign-off run did not end within $(PARTITION_WAIT_S) s, so the ECO is not signed off"; \
	  status=1; \
	fi; \
	exit $$status

signoff-1.2:
	@status=0; \
	$(MAKE) spare-partition || status=1; \
	mkdir -p $(dir $(SPARE_PARTITION_BUILT)) && touch $(SPARE_PARTITION_BUILT); \
	signoff run signoff/tsa_partition_spare.toml -j $(THREADS) || status=1; \
	waited=0; \
	while [ ! -e $(ECO_BUILT) ] && [ $$waited -lt $(PARTITION_WAIT_S) ]; do sleep 30; waited=$$((waited + 30)); done; \
	if [ -e $(ECO_BUILT) ]; then \
	  $(MAKE) spare-tile || status=1; \
	  touch $(SPARE_TILE_BUILT); \
	  $(MAKE) picture-spare equiv-spare || status=1; \
	  $(MAKE) -k checks-spare netlist-sims-spare || status=1; \
	  $(MAKE) -k ring-sims-spare xcheck-spare || status=1; \
	  signoff run signoff/tsa_tile_spare.toml -j $(THREADS) || status=1; \
	else \
	  echo "signoff-1.2: the ECO's layout was not built within $(PARTITION_WAIT_S) s, so 1.2's tile is not built"; \
	  status=1; \
	fi; \
	exit $$status

signoff-1.3:
	@status=0; \
	waited=0; \
	while [ ! -e $(SPARE_PARTITION_BUILT) ] && [ $$waited -lt $(PARTITION_WAIT_S) ]; do sleep 30; waited=$$((waited + 30)); done; \
	if [ -e $(SPARE_PARTITION_BUILT) ]; then \
	  $(MAKE) drop-src synth-drop drop-partition || status=1; \
	  signoff run signoff/tsa_partition_drop_eco.toml -j $(THREADS) || status=1; \
	else \
	  echo "signoff-1.3: 1.2's partition was not built within $(PARTITION_WAIT_S) s, so 1.3 is not built"; \
	  status=1; \
	fi; \
	waited=0; \
	while [ ! -e $(SPARE_TILE_BUILT) ] && [ $$waited -lt $(PARTITION_WAIT_S) ]; do sleep 30; waited=$$((waited + 30)); done; \
	if [ -e $(SPARE_TILE_BUILT) ]; then \
	  $(MAKE) drop-tile picture-drop paths-drop || status=1; \
	  $(MAKE) -k checks-drop netlist-sims-drop || status=1; \
	  $(MAKE) -k ring-sims-drop xcheck-drop || status=1; \
	  signoff run signoff/tsa_tile_drop_eco.toml -j $(THREADS) || status=1; \
	else \
	  echo "signoff-1.3: 1.2's tile was not built within $(PARTITION_WAIT_S) s, so 1.3's tile is not built"; \
	  status=1; \
	fi; \
	exit $$status
