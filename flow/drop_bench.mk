# Release 1.3: bench, mutants and coverage of the patched RTL

# The tile's configuration adds the three-tile ring bench and 1.0's bench with the patched reference model
.PHONY: bench-drop bench-drop-partition

bench-drop: drop-src
	signoff run signoff/tsa_tile_drop_eco.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/bench-drop

# The partition's bench runs through the tile, with the partition as u_part_nw
bench-drop-partition: drop-src
	signoff run signoff/tsa_partition_drop_eco.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench-drop-partition

# The patched design's bench alone, which continuous integration runs beside 1.0's and 1.1's benches
.PHONY: bench-drop-ci
bench-drop-ci: drop-src
	signoff run signoff/tsa_tile_drop_eco.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench-drop-ci
