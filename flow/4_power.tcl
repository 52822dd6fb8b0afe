source flow/common.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]

# SUPPLY NETS

# Cells and SRAMs share one VDD and VSS grid.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins

# The met4 pairs repeat at a pitch near the aim that puts one pair on the centre line of each edge channel. The
# spines and the group channel are over twice a pair wide plus the pitch, so each of them holds a pair anyway.
set channel_file [open $build/channels.txt]
while {[gets $channel_file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    dict set channel_boxes $name [list $x1 $y1 $x2 $y2]
}
close $channel_file
lassign [dict get $channel_boxes west_upper] west_x1 - west_x2
lassign [dict get $channel_boxes east_upper] east_x1 - east_x2
set west_centre [expr {($west_x1 + $west_x2) / 2}]
set east_centre [expr {($east_x1 + $east_x2) / 2}]
set pairs [expr {max(1, round(($east_centre - $west_centre) / $met4_pitch))}]
set pair_pitch [expr {round(($east_centre - $west_centre) / $pairs * 200) / 200.0}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pair_offset [expr {$west_centre - $core_left - $met4_width - $met4_pair_spacing / 2}]
puts [format "met4 pairs every %.3f um from %.3f um" $pair_pitch $pair_offset]
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -spacing $met4_pair_spacing -pitch $pair_pitch \
    -offset $pair_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4}] \
    -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID

# The SRAMs block met1 to met4, so their supply rings take current only from the met5 straps that cross them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -halo $macro_grid_halo
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# SUPPLY CHECK

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            incr open_pins
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are not on their net"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Every channel between macros carries a met4 strap of each supply net, so that no rail between two macros floats.
set channel_file [open $build/channels.txt]
while {[gets $channel_file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {$y2 - $y1 < $x2 - $x1} continue
    foreach net_name {VDD VSS} {
        set straps 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
                if {[$box xMin] >= [um $x1] && [$box xMax] <= [um $x2] && [$box yMax] > [um $y1] &&
                    [$box yMin] < [um $y2]} {
                    incr straps
                }
            }
        }
        puts [format "Channel %-12s %s met4 straps %d" $name $net_name $straps]
        if {$straps == 0} {
            fail "channel $name has no met4 strap of $net_name"
        }
    }
}
close $channel_file

save_stage
