read_db $::env(TILE_SCAN_DB)
write_verilog -remove_cells {TAPCELL*} $::env(TILE_NETLIST)
