source flow/common.tcl
source flow/corners.tcl
load_corners $::env(INPUT)
set block [ord::get_db_block]

# FILL

filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE

# The database and DEF are written before any extraction, which would drop the router's patches.
set final $build/final
file mkdir $final
write_db $final/$design_top.odb
write_def $final/$design_top.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final/$design_top.v
save_stage
