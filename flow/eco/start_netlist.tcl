# Netlist of the routed tile, the start of the ECO

read_db $::env(PD_TILE_DIR)/7_route.odb
write_verilog $::env(ECO_TILE_DIR)/start.v
