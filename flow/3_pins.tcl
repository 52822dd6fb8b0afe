source flow/common.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_centre [expr {($die_left + $die_right) / 2}]

proc bus {name width} {
    lmap bit [lsort -integer [lmap port [get_ports $name\[*\]] { regsub {.*\[(\d+)\]$} [get_full_name $port] {\1} }]] {
        string cat $name \[ $bit \]
    }
}

proc check_count {pins expected} {
    if {[llength $pins] != $expected} {
        fail "pin list holds [llength $pins] ports where the design has $expected"
    }
}

# NORTH

# West to east in the buffer manager's order, with core_clk at the north centre.
set north [concat enq_valid enq_ready [bus enq_desc 64] core_clk core_rst_n deq_valid deq_ready [bus deq_desc 64] \
    rpt_valid rpt_ready [bus rpt_data 32]]
check_count $north 168
set clock_index [lsearch -exact $north core_clk]
set index 0
foreach pin $north {
    set x [expr {$die_centre + ($index - $clock_index) * $north_pin_pitch}]
    place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x $die_top] -force_to_die_boundary
    incr index
}

# WEST

# The AHB-Lite slave, from the south upwards, with the clock amid its inputs.
set west [concat ahb_hresetn ahb_hsel [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] ahb_hready \
    [bus ahb_haddr 12] ahb_hclk [bus ahb_hwdata 32] [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp]
check_count $west 88
set index 0
foreach pin $west {
    set y [expr {$die_bottom + $west_pin_start + $index * $west_pin_pitch}]
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list $die_left $y] -force_to_die_boundary
    incr index
}

# SOUTH

# Each chain's input and output sit together. The fabric chain takes the west slot, below the AHB slave, and
# the core chains follow from west to east in the order in which they are stitched.
set slot_width [expr {($die_right - $die_left) / 8.0}]
set slots [list $scan_ahb_chain]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    lappend slots $chain
}
set slot 0
foreach chain $slots {
    set centre [expr {$die_left + ($slot + 0.5) * $slot_width}]
    place_pin -pin_name "$scan_in_port\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {$centre - $south_pin_pitch / 2}] $die_bottom] -force_to_die_boundary
    place_pin -pin_name "$scan_out_port\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {$centre + $south_pin_pitch / 2}] $die_bottom] -force_to_die_boundary
    incr slot
}
place_pin -pin_name test_mode -layer $pin_layer_vertical \
    -location [list [expr {$die_centre - $south_pin_pitch / 2}] $die_bottom] -force_to_die_boundary
place_pin -pin_name $scan_enable_port -layer $pin_layer_vertical \
    -location [list [expr {$die_centre + $south_pin_pitch / 2}] $die_bottom] -force_to_die_boundary

# CHECK

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [$bterm getName] has no place"
    }
}

save_stage
