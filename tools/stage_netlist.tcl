read_db $::env(STAGE_ODB)

# Tap cells carry only supplies, and the simulation models have no ports for them.
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST)
