source $::env(SETTINGS)
set out $::env(SYNTH_DIR)

# LIBRARIES

read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
set_dont_use $synth_dont_use

# SETTINGS

set_thread_count $threads
set_flatten_separator /

# Registers keep their source names and polarity, so that sign-off and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $synth_reset_inputs

# DESIGN

read_rtl -top $design_top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $func_sdc

synthesize -effort $synth_effort -stages $out/stages

# RESULTS

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/gulbene_tm.v
