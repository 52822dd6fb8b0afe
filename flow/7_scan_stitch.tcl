source flow/common.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]

# NETLIST WALKS

proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Buffers and inverters pass a signal on unchanged for this purpose.
proc through_buffers {net} {
    set driver [driver_of $net]
    while {$driver ne "NULL" &&
           [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|bufbuf)_} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    list $net $driver
}

# The port that clocks a flop, through buffers and clock gates.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [through_buffers $net] net driver
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__*dlclkp_* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return ""
}

proc is_flop {inst} {
    string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK DOMAINS

set flops {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set port [clock_port $inst]
    if {$port ni [list $scan_core_clock $scan_ahb_clock]} {
        fail "[$inst getName] is clocked from '$port', not from $scan_core_clock or $scan_ahb_clock"
    }
    dict set domain $inst $port
    lappend flops $inst
}

# SYNCHRONIZER FIRST STAGES

# A first stage takes its data from a flop of the other clock, or, in a reset synchronizer, holds a constant data
# input and takes its clear straight from a port.
proc first_stage {flop} {
    lassign [through_buffers [[$flop findITerm D] getNet]] net driver
    if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
        return [expr {[dict get $::domain [$driver getInst]] ne [dict get $::domain $flop]}]
    }
    if {$driver ne "NULL" && [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} {
        foreach pin {RESET_B SET_B} {
            set control [$flop findITerm $pin]
            if {$control eq "NULL"} continue
            lassign [through_buffers [$control getNet]] control_net
            if {$control_net ne "NULL" && [llength [$control_net getBTerms]]} {
                return 1
            }
        }
    }
    return 0
}

set first_stages {}
foreach flop $flops {
    if {[first_stage $flop]} {
        lappend first_stages $flop
    }
}
puts "Synchronizer first stages: [llength $first_stages]"
foreach flop $first_stages {
    puts "  [$flop getName]"
}

# CHAIN ORDER

# A chain runs north up the west half of its strip and back south down the east half, in bands that alternate
# direction, so that it starts and ends at its pins on the south edge.
proc serpentine {members} {
    if {![llength $members]} { return {} }
    set band [um $::scan_band_height]
    set xs [lsort -integer [lmap flop $members { lindex [centre $flop] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $members {
        lassign [centre $flop] x y
        set row [expr {$y / $band}]
        if {$x < $middle} {
            lappend west [list $row [expr {$row % 2 ? -$x : $x}] $flop]
        } else {
            lappend east [list $row [expr {$row % 2 ? $x : -$x}] $flop]
        }
    }
    set west [lsort -integer -index 1 $west]
    set west [lsort -integer -index 0 $west]
    set east [lsort -integer -index 1 $east]
    set east [lsort -integer -decreasing -index 0 $east]
    concat [lmap item $west { lindex $item 2 }] [lmap item $east { lindex $item 2 }]
}

# Falling-edge flops shift first, so that no rising-edge flop ahead of them in the chain races them.
proc chain_order {members} {
    set falling [lmap flop $members { if {[string match *sdfrtn* [[$flop getMaster] getName]]} { set flop } else continue }]
    set rising [lmap flop $members { if {$flop in $::falling_all} continue else { set flop } }]
    set order [concat [serpentine $falling] [serpentine $rising]]
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {[lindex $order $index] ni $::first_stages} break
    }
    if {$index < 0} {
        fail "a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set flop [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $flop
    }
    return $order
}
set falling_all [lmap flop $flops { if {[string match *sdfrtn* [[$flop getMaster] getName]]} { set flop } else continue }]

set core_flops [lmap flop $flops { if {[dict get $domain $flop] eq $scan_core_clock} { set flop } else continue }]
set ahb_flops [lmap flop $flops { if {[dict get $domain $flop] eq $scan_ahb_clock} { set flop } else continue }]
set core_flops [lmap pair [lsort -integer -index 0 [lmap flop $core_flops { list [lindex [centre $flop] 0] $flop }]] {
    lindex $pair 1
}]

set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_core_chains}]
    set last [expr {($chain + 1) * $count / $scan_core_chains - 1}]
    dict set chains $chain [chain_order [lrange $core_flops $first $last]]
}
dict set chains $scan_ahb_chain [chain_order $ahb_flops]

# STITCH

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_scan"]
        $q connect $net
    }
    return $net
}

set released {}
set report [open $build/reports/scan_chains.rpt w]
dict for {chain members} $chains {
    set previous [port_net "$scan_in_port\[$chain\]"]
    foreach flop $members {
        set scan_data [$flop findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            fail "[$flop getName] is stitched twice"
        }
        $scan_data connect $previous
        set previous [output_net $flop]
    }
    set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    if {[$bterm getNet] ne "NULL"} {
        lappend released [$bterm getNet]
        $bterm disconnect
    }
    $bterm connect $previous

    set length 0
    set last_place {}
    foreach flop $members {
        set place [centre $flop]
        if {[llength $last_place]} {
            set length [expr {$length + abs([lindex $place 0] - [lindex $last_place 0]) +
                              abs([lindex $place 1] - [lindex $last_place 1])}]
        }
        set last_place $place
    }
    set line [format "chain %d clock %s flops %d length %.0f um first %s last %s" $chain \
        [dict get $domain [lindex $members 0]] [llength $members] [ord::dbu_to_microns $length] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts $line
    puts $report $line
}
close $report

# The constant drivers that held the scan outputs low in the RTL now drive nothing, and go.
while {[llength $released]} {
    set net [lindex $released 0]
    set released [lrange $released 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue else { set iterm } }]
    if {[llength $loads]} continue
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set others [lmap iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
    }]
    if {[llength $others]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend released [$iterm getNet]
        }
    }
    puts "Removed [$inst getName], which held a scan output"
    odb::dbInst_destroy $inst
}

# CHECK

foreach flop $flops {
    if {[[$flop findITerm SCD] getNet] eq "NULL"} {
        fail "[$flop getName] is in no chain"
    }
}

save_stage
