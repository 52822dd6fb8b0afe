source flow/common.tcl
source flow/corners.tcl
load_corners $::env(INPUT)
set block [ord::get_db_block]

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc cell_places {} {
    lsort [lmap inst [[ord::get_db_block] getInsts] {
        list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }]
}

# START

# The fill stays in the rows and no cell moves, so the change is made in the routes alone.
global_route -start_incremental
set places_before [cell_places]

# REGISTER BITS

# The patch reads the data input of every bit of the register and drives the data input of the bits it changes.
set register_bits {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\[(\d+)\]\$} [plain_name $inst] -> register bit] && $register eq $spare_patch_register} {
        dict set register_bits $bit $inst
    }
}
if {[dict size $register_bits] != $spare_patch_width} {
    fail "found [dict size $register_bits] bits of $spare_patch_register, not $spare_patch_width"
}
set patch_net {}
for {set bit 0} {$bit < $spare_patch_width} {incr bit} {
    dict set patch_net "written\[$bit\]" [[[dict get $register_bits $bit] findITerm D] getNet]
}
set register_places [lmap inst [dict values $register_bits] { centre $inst }]

# PATCH NETLIST

set source [open $::env(SPARE_PATCH)]
set text [read $source]
close $source
set patch_cells [regexp -all -inline {(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(([^;]*)\);} $text]
if {![llength $patch_cells]} { fail "no cells in $::env(SPARE_PATCH)" }
set needed {}
foreach {match master name body} $patch_cells {
    dict incr needed $master
}

# SPARE CELLS

# A spare is free while every input sits on a tie net and no output drives anything.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} { return 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare(\d+)_} [plain_name $inst] -> cluster]} continue
    if {[string match *_tie_* [plain_name $inst]]} continue
    dict lappend members $cluster $inst
    if {[is_free $inst]} {
        dict lappend free $cluster [list [[$inst getMaster] getName] $inst]
    }
}

# Of the clusters that hold every cell of the patch, the one with the least wire to the register bits, by
# Manhattan distance from its centre, takes it whole.
set best ""
set best_distance Inf
dict for {cluster spares} $free {
    set counts {}
    foreach spare $spares { dict incr counts [lindex $spare 0] }
    set complete 1
    dict for {master count} $needed {
        if {![dict exists $counts $master] || [dict get $counts $master] < $count} { set complete 0 }
    }
    if {!$complete} continue
    set places [lmap inst [dict get $members $cluster] { centre $inst }]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    set distance 0
    foreach place $register_places {
        set distance [expr {$distance + abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    }
    if {$distance < $best_distance} {
        set best $cluster
        set best_distance $distance
    }
}
if {$best eq ""} {
    fail "no spare cluster holds the patch's cells: $needed"
}
puts [format "Patch of %d cells on spare cluster %s, %.1f um in all from the %d register bits" \
    [expr {[llength $patch_cells] / 4}] $best [ord::dbu_to_microns [expr {int($best_distance)}]] $spare_patch_width]

# CONNECTIONS

# The used inputs come off their tie nets, which lose dont_touch until they are routed again.
set rewired {}
set new_nets {}
set available [dict get $free $best]
foreach {match master name body} $patch_cells {
    set index [lsearch -index 0 $available $master]
    set spare [lindex $available $index 1]
    set available [lreplace $available $index $index]
    puts "  patch cell $name ($master) on [plain_name $spare]"
    $spare setDoNotTouch 0
    foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set net_name [string trim $net_name]
        if {$net_name eq ""} continue
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { fail "no pin $pin on [plain_name $spare]" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            $iterm disconnect
            lappend rewired $old
        }
        if {![dict exists $patch_net $net_name]} {
            set net [odb::dbNet_create $block "spare_patch_[string map {[ _ ] _} $net_name]"]
            dict set patch_net $net_name $net
            lappend new_nets $net
        }
        $iterm connect [dict get $patch_net $net_name]
        lappend rewired [dict get $patch_net $net_name]
    }
    $spare setDoNotTouch 1
}

# Each output of the patch takes over the data input of its register bit.
foreach {port bit} $spare_patch_outputs {
    if {![dict exists $patch_net $port]} { fail "the patch has no output $port" }
    set iterm [[dict get $register_bits $bit] findITerm D]
    lappend rewired [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $patch_net $port]
}
global_connect

# ROUTES

# Nets whose pins changed lose their wires and are routed again. A clock net is never among them.
foreach net [lsort -unique [concat $rewired $new_nets]] {
    if {[$net getSigType] eq "CLOCK"} {
        fail "the edit would reroute clock net [$net getName]"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

if {[cell_places] ne $places_before} {
    fail "the edit changed a cell's master, place or orientation, or the cell count"
}
set spare_total [llength [concat {*}[dict values $members]]]
set free_total [llength [concat {*}[dict values $free]]]
puts "Spare cells: $spare_total, used by this change [expr {[llength $patch_cells] / 4}],\
    free before it $free_total, left [expr {$free_total - [llength $patch_cells] / 4}]"

estimate_parasitics -global_routing
report_corners "Spare edit"
save_stage
