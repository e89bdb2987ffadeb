# Placement settings

# Estimate wires with the kit's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep repairs off the slow-to-route, scan and clock-gate cells, and off SLVT
# Every stage sources this file, so no repair places SLVT. Only synthesis picks
# it, and the SLVT check holds its share under a third of the cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* *_SL}

# Bound the fanout, so that scan_en and test_mode get buffer trees
set_max_fanout 24 [current_design]
