source flow/common.tcl
set corner $::env(CORNER)
set side [dict get {slow max fast min} $corner]
set source $::env(PARASITICS)

# ROUTED BASE

read_liberty $::env([dict get {slow SLOW_LIB fast FAST_LIB} $corner])
foreach lib $::env([dict get {slow SRAM_LIBS fast SRAM_TYPICAL_LIBS} $corner]) {
    read_liberty $lib
}
read_db $::env(INPUT)

# PARASITICS

# Either an extraction of the routed wires, or the estimate that the layout's repairs see on the global routes
# of the same layout, from the fitted values or from a script of other values.
switch -glob $source {
    spef:* {
        read_spef [string range $source 5 end]
    }
    fit {
        apply_rc_fit $corner
        set_routing_layers -signal $signal_layers -clock $clock_layers
        estimate_parasitics -global_routing
    }
    script:* {
        source [string range $source 7 end]
        set_routing_layers -signal $signal_layers -clock $clock_layers
        estimate_parasitics -global_routing
    }
    default {
        fail "PARASITICS is $source, not spef:FILE, fit or script:FILE"
    }
}

# The port budgets follow the mean clock arrival, so the constraints come after the parasitics.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# FIGURES

set report [open $::env(REPORT) w]
set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
puts $report [format "worst %s slack %.4f ns at %s" [dict get {max setup min hold} $side] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
close $report

set arrivals [open $::env(ARRIVALS) w]
foreach pin [all_registers -clock core_clk -clock_pins] {
    puts $arrivals "[get_full_name $pin] [get_property $pin arrival_max_rise]"
}
close $arrivals

# Every pin of the clock nets with its rising arrival, and each clock net's wire and pin capacitance, so that
# scripts/clock_stages.py can split the gap between two sources into the stages of the tree.
if {[info exists ::env(CLOCK_NETS)]} {
    set listing [open $::env(CLOCK_NETS) w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set name [string map {\\ ""} [$net getName]]
        foreach iterm [$net getITerms] {
            set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
            puts $listing "pin $name $role [get_full_name $pin] [get_property $pin arrival_max_rise]"
        }
        sta::with_output_to_variable text { report_net -digits 5 $name }
        if {![regexp {Wire capacitance: ([0-9.]+)} $text match wire]} { fail "no wire capacitance for net $name" }
        if {![regexp {Pin capacitance: ([0-9.]+)} $text match pins]} { fail "no pin capacitance for net $name" }
        puts $listing "net $name $wire $pins"
    }
    close $listing
}
