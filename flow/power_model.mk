# Power under the specification's macro model

# The script reads finished sign-off runs and never starts one. The tile counts
# each partition copy with the partition's own run.
POWER_TILE_RUN ?= build/signoff/tsa_tile
POWER_PARTITION_RUN ?= build/signoff/tsa_partition
POWER_TILE_CONFIG ?= signoff/tsa_tile.toml
POWER_PARTITION_CONFIG ?= signoff/tsa_partition.toml

.PHONY: power-model power-model-bad
power-model:
	$(call run_check,power model,power_model,python3 scripts/power_model.py \
	  --run $(POWER_TILE_RUN) --config $(POWER_TILE_CONFIG) \
	  --partition-run $(POWER_PARTITION_RUN) --partition-config $(POWER_PARTITION_CONFIG))

# Trimmed power table, which must not reproduce sign-off's total
power-model-bad:
	$(call expect_failure,power model,power_model_bad,python3 scripts/power_model.py \
	  --run tests/cases/power_model_bad --config $(POWER_PARTITION_CONFIG),power model: tsa_partition sign-off total)
