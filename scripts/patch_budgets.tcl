# The second revision's patch budgets against a routed base: the latest arrival at the base net of each patch
# input, and the earliest required time at the base pins that each patch output takes over, at the slow
# corner with sign-off's SPEF. scripts/patch_budgets.py holds them against eco/reentry_patch.sdc.
source flow/common.tcl
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $::env(ECO_CONNECTIONS)

proc latest {pin} {
    tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
}

set listing [open $::env(BUDGETS) w]
dict for {port net_name} $eco_inputs {
    set net [get_nets [string map {\\ ""} $net_name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { fail "input $port: net $net_name has [llength $driver] driving pins" }
    puts $listing "input $port [latest $driver]"
}
dict for {port pins} $eco_outputs {
    set required {}
    foreach {inst_name pin_name} $pins {
        set pin [get_pins [string map {\\ ""} "$inst_name/$pin_name"]]
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e6} continue
        lappend required [expr {[latest $pin] + $slack}]
    }
    if {![llength $required]} { fail "output $port: no timed pin among $pins" }
    puts $listing "output $port [tcl::mathfunc::min {*}$required]"
}
close $listing
