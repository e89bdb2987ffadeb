# Release 1.1: tile selection on the ring, as an ECO on the routed tile of 1.0

# The patched sources live in a copy of the tree, so that rtl/, constraints/ and
# the layout scripts stay those of 1.0 and every 1.0 target builds as before.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv tests/cases/* models/*.sv constraints/*.sdc)) design.json tools/synth.tcl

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
