source flow/common.tcl

# NETLIST

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_views
read_verilog $::env(INPUT)
link_design $design_top
read_sdc $func_sdc

set block [ord::get_db_block]

# OUTLINE

# Utilization counts the synthesized cells and the macros, as the placer and the sign-off report do.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site NULL
foreach library [[ord::get_db] getLibs] {
    if {[$library findSite $site_name] ne "NULL"} { set site [$library findSite $site_name] }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set core_width [lindex $frozen_core 0]
set core_height [lindex $frozen_core 1]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set record [open $build/floorplan.txt w]
puts $record [format "synthesized_cell_area %.3f\nmacro_area %.3f" $cell_area $macro_area]
close $record

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# MACROS

set desc [find_macros $desc_pattern]
set flow [find_macros $flow_pattern]
set codel [find_macros $codel_pattern]
set trace [find_macros $trace_pattern]
if {[llength $desc] != 4 || [llength $flow] != 2 || [llength $codel] != 2 || [llength $trace] != 1} {
    fail "expected 4 descriptor, 2 flow, 2 CoDel and 1 trace macro, found [llength $desc], [llength $flow],\
        [llength $codel] and [llength $trace]"
}

set desc_width [ord::dbu_to_microns [[[lindex $desc 0] getMaster] getWidth]]
set desc_height [ord::dbu_to_microns [[[lindex $desc 0] getMaster] getHeight]]
set table_width [ord::dbu_to_microns [[[lindex $flow 0] getMaster] getWidth]]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

proc snap_left {x} {
    expr {$::core_llx + floor(($x - $::core_llx) / $::site_width + 1e-6) * $::site_width}
}

# Macro tops move down to the next line of the 6.9 um grid, so every channel keeps at least its set width.
proc snap_top {y} {
    expr {floor(($y - $::macro_top_offset) / $::macro_top_grid + 1e-6) * $::macro_top_grid + $::macro_top_offset}
}

proc place_sram {inst left top orient} {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list $left [expr {$top - $height}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [expr {$top - $height}]
}

# Four macro columns span the core: the descriptor pair of columns in the west and the flow and CoDel tables in
# the east. The two edge channels share what the outline leaves, and carry the few side pins of the outer columns.
set columns [expr {2 * $desc_width + 2 * $table_width + $desc_spine + $group_channel + $table_spine}]
set edge_channel [expr {($core_width - $columns) / 2}]
if {$edge_channel < $narrow_core_gap} {
    fail [format "the four macro columns leave %.1f um at each core edge" $edge_channel]
}

# Descriptor words 0 and 1 above words 2 and 3, all mirrored about x: the write ports of the upper pair face the
# north band, their read ports and the lower pair's write ports face the middle channel.
set desc_west [snap_left [expr {$core_llx + $edge_channel}]]
set desc_east [snap_left [expr {$desc_west + $desc_width + $desc_spine + $site_width - 1e-6}]]
set upper_top [snap_top [expr {$core_ury - $north_band}]]
place_sram [lindex $desc 0] $desc_west $upper_top MX
set upper_bottom [place_sram [lindex $desc 1] $desc_east $upper_top MX]
set lower_top [snap_top [expr {$upper_bottom - $desc_middle_channel}]]
place_sram [lindex $desc 2] $desc_west $lower_top MX
set lower_bottom [place_sram [lindex $desc 3] $desc_east $lower_top MX]
set desc_right [expr {$desc_east + $desc_width}]

# Flow tables over CoDel tables in the east, mirrored in the same way. The scheduler sits in the wide channel
# between the flow read ports and the CoDel write ports.
set table_left [snap_left [expr {$desc_right + $group_channel + $site_width - 1e-6}]]
set table_right [snap_left [expr {$table_left + $table_width + $table_spine + $site_width - 1e-6}]]
place_sram [lindex $flow 0] $table_left $upper_top MX
set flow_bottom [place_sram [lindex $flow 1] $table_right $upper_top MX]
set codel_top [snap_top [expr {$flow_bottom - $table_middle_channel}]]
place_sram [lindex $codel 0] $table_left $codel_top MX
set codel_bottom [place_sram [lindex $codel 1] $table_right $codel_top MX]
set table_east [expr {$table_right + $table_width}]
if {$core_urx - $table_east < $narrow_core_gap} {
    fail [format "the east edge channel is %.1f um" [expr {$core_urx - $table_east}]]
}

# Trace memory in the south-west, write port toward the AHB slave and read port toward the shaper.
set trace_left [snap_left [expr {$core_llx + $trace_west_offset}]]
set trace_top [expr {[snap_top [expr {$core_lly + $trace_south_channel + $desc_height}]] + $macro_top_grid}]
set trace_bottom [place_sram [lindex $trace 0] $trace_left $trace_top R0]
if {$trace_top > $lower_bottom - $narrow_channel} {
    fail [format "trace memory reaches %.1f um, the descriptor group starts at %.1f um" $trace_top $lower_bottom]
}

# CHANNELS

# Vertical channels are cut at the middle channels, so that each piece lies between two facing macro edges.
set channels [list \
    [list west_upper $core_llx $upper_bottom $desc_west $upper_top] \
    [list west_lower $core_llx $lower_bottom $desc_west $lower_top] \
    [list desc_spine_upper [expr {$desc_west + $desc_width}] $upper_bottom $desc_east $upper_top] \
    [list desc_spine_lower [expr {$desc_west + $desc_width}] $lower_bottom $desc_east $lower_top] \
    [list desc_middle $desc_west $lower_top $desc_right $upper_bottom] \
    [list group_upper $desc_right [expr {max($upper_bottom, $flow_bottom)}] $table_left $upper_top] \
    [list table_spine_upper [expr {$table_left + $table_width}] $flow_bottom $table_right $upper_top] \
    [list table_spine_lower [expr {$table_left + $table_width}] $codel_bottom $table_right $codel_top] \
    [list table_middle $table_left $codel_top $table_east $flow_bottom] \
    [list east_upper $table_east $flow_bottom $core_urx $upper_top] \
    [list east_lower $table_east $codel_bottom $core_urx $codel_top] \
    [list trace_south $trace_left $core_lly [expr {$trace_left + $desc_width}] $trace_bottom]]

# The lower descriptor pair and the CoDel tables face each other only where their heights overlap.
set group_lower_bottom [expr {max($lower_bottom, $codel_bottom)}]
set group_lower_top [expr {min($lower_top, $codel_top)}]
if {$group_lower_top > $group_lower_bottom} {
    lappend channels [list group_lower $desc_right $group_lower_bottom $table_left $group_lower_top]
}

set channel_file [open $build/channels.txt w]
foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    puts $channel_file [format "%s %.3f %.3f %.3f %.3f" $name $x1 $y1 $x2 $y2]
}
close $channel_file

# ROWS AND TAPS

tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# BLOCKAGES

# Global placement keeps out of the narrow channels, which are left to the routes, buffers and repair.
foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    if {$width < $narrow_channel} {
        set blockage [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]]
        $blockage setSoft
        puts [format "Soft blockage over %s, %.1f um wide" $name $width]
    }
}

# MACRO CHECK

set allowed {R0 MX MY R180}
set placed_macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni $allowed} { fail "[$inst getName] is in [$inst getOrient]" }
    if {[$box xMin] < [um $core_llx] || [$box yMin] < [um $core_lly] || [$box xMax] > [um $core_urx] ||
        [$box yMax] > [um $core_ury]} {
        fail "[$inst getName] leaves the core"
    }
    foreach other $placed_macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
    puts [format "%-24s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

save_stage
