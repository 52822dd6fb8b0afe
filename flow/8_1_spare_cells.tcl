source flow/common.tcl
load_stage $::env(INPUT)
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# LOGIC BY UNIT

# Synthesis is flat, so only the registers keep their unit's name. Every other cell takes the unit that most of
# its neighbours have, round by round outward from the registers. Clock, scan and wide nets such as the resets
# and enables join cells of every unit and are left out.
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match *tapvpwrvgnd* [$master getName]]} continue
    lappend logic $inst
    if {[$master isSequential]} {
        set name [plain_name $inst]
        set unit [lindex [split $name /] 0]
        dict set unit_of $inst [expr {[string match u_* $unit] && $unit ne $name ? $unit : "top"}]
    }
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SCD SCE GATE}} continue
        set terms [$net getITerms]
        if {[llength $terms] > $::spare_wide_net} continue
        foreach other $terms {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}

set open [lmap inst $logic { if {[dict exists $unit_of $inst]} continue else { set inst } }]
for {set round 0} {$round < 40 && [llength $open]} {incr round} {
    set taken {}
    set waiting {}
    foreach inst $open {
        set votes {}
        foreach other [neighbours $inst] {
            if {[dict exists $unit_of $other]} { dict incr votes [dict get $unit_of $other] }
        }
        if {![dict size $votes]} {
            lappend waiting $inst
            continue
        }
        lappend taken $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    if {![llength $taken]} break
    dict for {inst unit} $taken { dict set unit_of $inst $unit }
    set open $waiting
}
foreach inst $open { dict set unit_of $inst top }

dict for {inst unit} $unit_of {
    dict lappend members $unit $inst
}
set total [llength $logic]
puts "Logic cells: $total, given to units in $round rounds"

# CLUSTERS BY UNIT

# The clusters go to the units in proportion to their logic, by largest remainder. A unit that must have
# clusters near some of its registers is then raised to as many as it needs.
set mix_size [tcl::mathop::+ {*}[dict values $spare_mix]]
set cluster_count [expr {int(round($spare_share * $total / $mix_size))}]
set shares {}
dict for {unit cells} $members {
    set exact [expr {double($cluster_count) * [llength $cells] / $total}]
    dict set exact_of $unit $exact
    dict set clusters_of $unit [expr {int($exact)}]
    lappend shares [list $unit [expr {$exact - int($exact)}]]
}
set given [tcl::mathop::+ {*}[dict values $clusters_of]]
foreach pair [lsort -real -decreasing -index 1 $shares] {
    if {$given >= $cluster_count} break
    dict incr clusters_of [lindex $pair 0]
    incr given
}
dict for {unit near} $spare_near {
    if {![dict exists $clusters_of $unit]} { fail "no unit $unit" }
    if {[dict get $clusters_of $unit] < [lindex $near 0]} {
        dict set clusters_of $unit [lindex $near 0]
    }
}

# Inside a unit the clusters sit at the centres of a k-means split of its cells. A unit that must have
# clusters near some of its registers first places that many at the centres of a split of those registers.
proc split_places {insts count pinned} {
    set points [lmap inst $insts { centre $inst }]
    set sorted [lsort -integer -index 0 $points]
    set centres $pinned
    for {set index [llength $pinned]} {$index < $count} {incr index} {
        lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        for {set index [llength $pinned]} {$index < $count} {incr index} {
            lassign [lindex $sums $index] sx sy n
            if {$n} { lset centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]] }
        }
    }
    return $centres
}

set places {}
dict for {unit count} $clusters_of {
    if {!$count} continue
    set cells [dict get $members $unit]
    set pinned {}
    if {[dict exists $spare_near $unit]} {
        lassign [dict get $spare_near $unit] near_count bound patterns
        set registers {}
        foreach inst $cells {
            if {![[$inst getMaster] isSequential]} continue
            foreach pattern $patterns {
                if {[string match $pattern [plain_name $inst]]} {
                    lappend registers $inst
                    break
                }
            }
        }
        if {![llength $registers]} { fail "no registers $patterns in $unit" }
        set pinned [split_places $registers [expr {min($near_count, $count)}] {}]
        dict set near_registers $unit $registers
    }
    foreach place [split_places $cells $count $pinned] {
        lappend places [list $unit {*}$place]
    }
}

# CELLS

# Each cluster holds the mix in a block of rows around its place, with a tie cell on either side whose low
# outputs hold every input, the clock and scan pins of the flops too. A cell's inputs alternate between the two
# ties, starting with the nearer, because two contacts of one net on neighbouring pins broke the cut spacing.
# All outputs stay open.
proc master {name} {
    set found [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$found eq "NULL"} { fail "no master sky130_fd_sc_hd__$name" }
    return $found
}

set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_insts {}
set cluster 0
set record [open $build/reports/spare_cells.rpt w]
foreach place $places {
    lassign $place unit x y
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    set names {}
    foreach {cell count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} { lappend names $cell }
    }
    set width 0
    foreach cell $names { incr width [[master $cell] getWidth] }
    set row_width [expr {$width / $spare_rows + 1}]
    set left [expr {$x - $row_width / 2}]
    set column $left
    set row 0
    set insts {}
    set counts {}
    foreach cell $names {
        if {$column > $left && $column + [[master $cell] getWidth] - $left > $row_width} {
            set column $left
            incr row
        }
        dict incr counts $cell
        set inst [odb::dbInst_create $block [master $cell] spare${cluster}_${cell}_[dict get $counts $cell]]
        $inst setLocation $column [expr {$y + ($row - $spare_rows / 2) * $site_height}]
        $inst setPlacementStatus PLACED
        lappend insts $inst
        incr column [[master $cell] getWidth]
    }

    set ties {}
    for {set index 0} {$index < 2} {incr index} {
        set tie [odb::dbInst_create $block [master conb_1] spare${cluster}_tie_$index]
        $tie setLocation [expr {$index ? $left + $row_width + [um 2] : $left - [um 4]}] $y
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block spare${cluster}_tie_${index}_low]
        [$tie findITerm LO] connect $net
        lappend ties $net
        lappend insts $tie
    }
    set pins 0
    foreach inst $insts {
        if {[string match *_tie_* [$inst getName]]} continue
        set side [expr {[lindex [centre $inst] 0] >= $x}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect [lindex $ties $side]
            set side [expr {1 - $side}]
            incr pins
        }
    }
    foreach net $ties { $net setDoNotTouch 1 }
    puts $record [format "cluster %d unit %s place %.1f %.1f cells %d tied pins %d" $cluster $unit \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {[llength $insts] - 2}] $pins]
    lappend spare_insts {*}$insts
    incr cluster
}

# LEGALIZATION

# Only the spares move into free sites near their places, and then stay fixed for every later stage.
set other_status {}
foreach inst [$block getInsts] {
    if {$inst in $spare_insts} continue
    if {[$inst isPlaced] && ![$inst isFixed]} {
        dict set other_status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
global_connect
set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites
detailed_placement
set_placement_padding -masters $padded_cells -left 0 -right 0
dict for {inst status} $other_status {
    $inst setPlacementStatus $status
}
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
check_placement

# RECORD

# Each cluster's box and its distance to the places that must have one nearby.
set cluster 0
foreach place $places {
    set insts [lmap inst $spare_insts { if {[string match spare${cluster}_* [$inst getName]]} { set inst } else continue }]
    set boxes [lmap inst $insts { $inst getBBox }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    dict set box_of $cluster [list $x0 $y0 $x1 $y1]
    puts $record [format "cluster %d box %.1f %.1f %.1f %.1f" $cluster [ord::dbu_to_microns $x0] \
        [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    incr cluster
}

# Every named register's distance to its nearest cluster, of which the 90th percentile must lie within bound.
dict for {unit registers} $near_registers {
    set distances {}
    foreach inst $registers {
        lassign [centre $inst] x y
        set best Inf
        dict for {cluster box} $box_of {
            lassign $box x0 y0 x1 y1
            set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
            set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
            set best [expr {min($best, hypot($dx, $dy))}]
        }
        lappend distances [ord::dbu_to_microns [expr {int($best)}]]
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    set median [lindex $distances [expr {$count / 2}]]
    set high [lindex $distances [expr {int(ceil(0.9 * $count)) - 1}]]
    set line [format "near %s: %d registers, distance to the nearest cluster median %.1f um, 90th percentile %.1f um,\
        largest %.1f um" $unit $count $median $high [lindex $distances end]]
    puts $record $line
    puts $line
    set bound [lindex [dict get $spare_near $unit] 1]
    if {$high > $bound} {
        fail "the 90th percentile of $unit's registers lies $high um from a spare cluster, over $bound um"
    }
}
dict for {unit exact} $exact_of {
    puts $record [format "unit %s: %d cells, share %.2f, clusters %d" $unit [llength [dict get $members $unit]] \
        $exact [dict get $clusters_of $unit]]
}
close $record
puts "Spare clusters: [llength $places], cells: [llength $spare_insts]"
foreach {unit count} $clusters_of {
    if {$count} { puts "  $unit: $count of [llength [dict get $members $unit]] cells" }
}
save_stage
