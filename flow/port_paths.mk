# Event port paths of a sign-off run

# The script reads a finished run of the tile and never starts one. Each run
# gets a log of its own, so two runs' tables can be read side by side.
PORT_RUN ?= build/signoff/tsa_tile

.PHONY: port-paths port-paths-bad
port-paths:
	$(call run_check,port paths,port_paths_$(notdir $(PORT_RUN)),python3 scripts/port_paths.py --run $(PORT_RUN))

# Setup report cut off inside the worst event path
port-paths-bad:
	$(call expect_failure,port paths,port_paths_bad,python3 scripts/port_paths.py \
	  --run tests/cases/port_paths_bad,port paths: setup SS: cut short)
