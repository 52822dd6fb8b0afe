source flow/common.tcl
source flow/corners.tcl
set view $::env(VIEW)
set out $::env(HANDOFF_DIR)

# ONE CORNER

# Each view is written in a session with one corner loaded, so that no delay of another corner leaks into it. The
# constraints have no set_driving_cell lines, which would count the clock driver into every arc of the model.
set corner [expr {$view eq "abstract" ? "slow" : $view}]
read_db $::env(INPUT)
read_liberty [expr {$corner eq "slow" ? $::env(SLOW_LIB) : $::env(FAST_LIB)}]
foreach lib $::env([expr {$corner eq "slow" ? "SRAM_LIBS" : "SRAM_TYPICAL_LIBS"}]) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_STEM).$corner.spef

# VIEWS

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/$design_top.lef
    write_sdc $out/$design_top.sdc
} else {
    write_timing_model -library_name ${design_top}_$corner $out/${design_top}_$corner.lib
}
