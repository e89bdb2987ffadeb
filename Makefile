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
include flow/spare.mk
include tools/spare.mk
include flow/spare_checks.mk
include flow/power_model.mk
include flow/port_paths.mk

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

# Continuous integration in three lines that run side by side: the tile's bench with mutants and coverage,
# then the four-state reset check; the partition's bench; and the partition's flow through placement with its
# integrity checks, equivalence of that flow's last netlist, early sign-off of both levels and the floorplan
# checks. Each bench build takes about a quarter of an hour, so the two benches run apart.
.PHONY: ci-bench ci-partition ci-flow
ci:
	$(MAKE) -j 3 ci-bench ci-partition ci-flow
	@echo "ci: every step passed"

ci-bench:
	$(MAKE) -j 1 bench-mutants xcheck

ci-partition:
	$(MAKE) -j 1 bench-partition

ci-flow:
	$(MAKE) -j 1 place-partition integrity-partition integrity-bad equiv-placed signoff-early check-floorplan

# Sign-off from a clean build: both levels to GDS, then four lines side by side. The first signs off the
# layouts without spares, the partition and then the tile. The second adds the partition's spare groups and
# signs that partition off. The third adds the tile's spare groups once the spare partition's views exist,
# draws both pictures, proves the spare partition's netlist, and runs the project's checks, the netlist
# simulations, the three-tile bench on the netlist and the four-state reset check on the final layouts.
# The fourth signs the final tile off once its layout is built and the spare partition's run has ended,
# since the tile's levels check and its power read that run. The reports of the event port and the power
# follow the four lines. Each step runs even when an earlier one fails, and the target fails if any did.
.PHONY: signoff signoff-base signoff-spare-partition signoff-spare-tile signoff-final-tile

PARTITION_BASE_SIGNED := build/signoff/partition_run_ended
SPARE_PARTITION_BUILT := build/signoff/spare_partition_ended
SPARE_PARTITION_SIGNED := build/signoff/spare_partition_run_ended
SPARE_TILE_BUILT := build/signoff/spare_tile_ended
SIGNOFF_WAIT_S ?= 14400

# Extra options of every sign-off run, such as --record after a change that moves the recorded figures
SIGNOFF_ARGS ?=

signoff:
	@status=0; \
	$(MAKE) layout || status=1; \
	rm -f $(PARTITION_BASE_SIGNED) $(SPARE_PARTITION_BUILT) $(SPARE_PARTITION_SIGNED) $(SPARE_TILE_BUILT); \
	$(MAKE) -j 4 -k signoff-base signoff-spare-partition signoff-spare-tile signoff-final-tile || status=1; \
	$(MAKE) -k reports-spare || status=1; \
	exit $$status

# Wait for a mark that another line writes, for at most SIGNOFF_WAIT_S seconds
wait_for = waited=0; \
	while [ ! -e $(1) ] && [ $$waited -lt $(SIGNOFF_WAIT_S) ]; do sleep 30; waited=$$((waited + 30)); done; \
	test -e $(1) || { echo "$@: $(1) did not appear within $(SIGNOFF_WAIT_S) s"; false; }

signoff-base:
	@status=0; \
	signoff run signoff/tsa_partition.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	mkdir -p $(dir $(PARTITION_BASE_SIGNED)) && touch $(PARTITION_BASE_SIGNED); \
	signoff run signoff/tsa_tile.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-spare-partition:
	@status=0; \
	$(MAKE) spare-partition || status=1; \
	mkdir -p $(dir $(SPARE_PARTITION_BUILT)) && touch $(SPARE_PARTITION_BUILT); \
	signoff run signoff/tsa_partition_spare.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	touch $(SPARE_PARTITION_SIGNED); \
	exit $$status

signoff-spare-tile:
	@status=0; \
	$(call wait_for,$(SPARE_PARTITION_BUILT)) || exit 1; \
	$(MAKE) spare-tile || status=1; \
	touch $(SPARE_TILE_BUILT); \
	$(MAKE) picture-spare equiv-spare || status=1; \
	$(MAKE) -k checks-spare netlist-sims-spare || status=1; \
	$(MAKE) -k ring-sims-spare xcheck-spare || status=1; \
	exit $$status

signoff-final-tile:
	@$(call wait_for,$(SPARE_TILE_BUILT)) || exit 1; \
	$(call wait_for,$(SPARE_PARTITION_SIGNED)) || exit 1; \
	signoff run signoff/tsa_tile_spare.toml -j $(THREADS) $(SIGNOFF_ARGS)
