source flow/common.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

# CHANNELS

set channels {}
set file [open $build/channels.txt]
while {[gets $file line] >= 0} {
    lassign $line name x1 y1 x2 y2
    lappend channels [list $name [um $x1] [um $y1] [um $x2] [um $y2]]
}
close $file

proc inside {x y rect} {
    lassign $rect name x1 y1 x2 y2
    expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# NETS ALONG

# A macro pin faces a channel when a point just outside its macro edge lies in it. Its net runs along the channel.
set step [um 1.0]
foreach channel $channels {
    dict set along [lindex $channel 0] {}
    dict set crossing [lindex $channel 0] {}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$pin xMin] - [$box xMin] < $step} {
            set x [expr {[$box xMin] - $step}]
        } elseif {[$box xMax] - [$pin xMax] < $step} {
            set x [expr {[$box xMax] + $step}]
        } elseif {[$pin yMin] - [$box yMin] < $step} {
            set y [expr {[$box yMin] - $step}]
        } elseif {[$box yMax] - [$pin yMax] < $step} {
            set y [expr {[$box yMax] + $step}]
        }
        foreach channel $channels {
            if {[inside $x $y $channel]} {
                dict lappend along [lindex $channel 0] [$net getName]
            }
        }
    }
}

# NETS ACROSS

# A placed net crosses a channel when its pins lie on both sides of it, level with the channel.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set net_x1 [tcl::mathfunc::min {*}$xs]
    set net_x2 [tcl::mathfunc::max {*}$xs]
    set net_y1 [tcl::mathfunc::min {*}$ys]
    set net_y2 [tcl::mathfunc::max {*}$ys]
    foreach channel $channels {
        lassign $channel name x1 y1 x2 y2
        if {$y2 - $y1 > $x2 - $x1} {
            set across [expr {$net_x1 < $x1 && $net_x2 > $x2 && $net_y2 >= $y1 && $net_y1 <= $y2}]
        } else {
            set across [expr {$net_y1 < $y1 && $net_y2 > $y2 && $net_x2 >= $x1 && $net_x1 <= $x2}]
        }
        if {$across} {
            dict lappend crossing $name [$net getName]
        }
    }
}

# REPORT

set report [open $build/reports/channels.rpt w]
set header [format "%-18s %8s %8s %7s %7s %8s" channel width_um length_um along across total]
puts $header
puts $report $header
foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    set width [ord::dbu_to_microns [expr {min($x2 - $x1, $y2 - $y1)}]]
    set length [ord::dbu_to_microns [expr {max($x2 - $x1, $y2 - $y1)}]]
    set along_nets [lsort -unique [dict get $along $name]]
    set crossing_nets [lsort -unique [dict get $crossing $name]]
    set total [llength [lsort -unique [concat $along_nets $crossing_nets]]]
    set line [format "%-18s %8.1f %8.1f %7d %7d %8d" $name $width $length [llength $along_nets] \
        [llength $crossing_nets] $total]
    puts $line
    puts $report $line
}
close $report
