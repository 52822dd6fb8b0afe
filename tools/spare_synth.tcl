source $::env(SETTINGS)
set out $::env(PATCH_DIR)

# LIBRARIES

# A metal-only patch can use only the cells that the spare clusters hold.
read_liberty $::env(SLOW_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set_dont_use sky130_fd_sc_hd__*
unset_dont_use [lmap {cell count} $spare_mix { string cat sky130_fd_sc_hd__ $cell }]
set_thread_count $threads

# PATCH

read_rtl -top $::env(PATCH_TOP) {*}$::env(PATCH_FILES)
synthesize -effort $synth_effort

report_cell_usage > $out/cells.rpt
write_netlist $out/$::env(PATCH_TOP).v
