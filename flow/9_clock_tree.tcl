source flow/common.tcl
source flow/corners.tcl
load_corners $::env(INPUT) 0
set_dont_use $place_dont_use
set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites
set block [ord::get_db_block]

# CLOCK TREES

# core_clk enters at the north centre and takes every register and both clock pins of the nine SRAMs, ahb_hclk
# enters on the west edge and takes the AHB slave. The skew bound keeps the builder from spending skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
report_clock_skew -digits 3

# PORT BUDGETS

# With the tree built, the constraints time the ports against the mean clock arrival at the registers.
estimate_parasitics -placement
read_constraints 1

# MACRO CLOCKS

# The SRAM clock pins are sinks of the core_clk tree, so their arrival against the registers' mean is a budget of
# its own. It goes to the clock report for the floorplan notes.
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no rising core_clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

set report [open $build/reports/clock_tree.rpt w]
foreach corner [lmap corner $corners { scene_name func $corner }] {
    set mean [mean_clock_arrival core_clk $corner]
    puts $report [format "%-10s core_clk registers, mean arrival %.3f ns" $corner $mean]
    foreach inst [find_macros *] {
        set name [string map {\\ ""} [$inst getName]]
        foreach pin {clk0 clk1} {
            set arrival [rise_arrival $name/$pin $corner]
            puts $report [format "%-10s %-24s %s arrival %.3f ns, %+.3f ns against the mean" $corner $name $pin \
                $arrival [expr {$arrival - $mean}]]
        }
    }
}
close $report

# REPAIR

report_corners "Clock tree"
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_electrical
global_connect

# LEGALIZATION

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_corners "Clock tree repaired"
report_design_area
save_stage
