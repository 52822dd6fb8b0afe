source $::env(SETTINGS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set faults 0
set tolerance 5                     ;# database units, one manufacturing grid step

proc fault {kind message} {
    puts "FAULT $kind: $message"
    incr ::faults
}

proc um {value} { ord::microns_to_dbu $value }
proc microns {value} { ord::dbu_to_microns $value }
proc plain {name} { string map {\\ ""} $name }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# OUTLINE AND UTILIZATION

set aspect [expr {double($core_width) / $core_height}]
if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} {
    fault outline [format "core aspect %.3f, set %.3f with the long side north" $aspect $core_aspect]
}

set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns $core_width] * [microns $core_height]}]

# The outline was sized from the synthesized cell area, which the floorplan stage recorded.
set record [open $::env(RECORD)]
array set recorded [read $record]
close $record
set start [expr {($recorded(synthesized_cell_area) + $macro_area) / $core_area}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Utilization at the start %.1f%%, placed %.1f%%" [expr {100 * $start}] [expr {100 * $placed}]]
if {abs($start - $core_utilization) > 0.005} {
    fault utilization [format "starting utilization %.1f%%, set %.1f%%" [expr {100 * $start}] [expr {100 * $core_utilization}]]
}
if {$placed > $placed_utilization_limit} {
    fault utilization [format "placed utilization %.1f%% is over %.1f%%" [expr {100 * $placed}] \
        [expr {100 * $placed_utilization_limit}]]
}

# MACROS

proc by_pattern {pattern} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] in $::sram_masters && [string match $pattern [plain [$inst getName]]]} {
            lappend found [list [plain [$inst getName]] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
set desc [by_pattern $desc_pattern]
set flow [by_pattern $flow_pattern]
set codel [by_pattern $codel_pattern]
set trace [by_pattern $trace_pattern]
if {[llength $desc] != 4 || [llength $flow] != 2 || [llength $codel] != 2 || [llength $trace] != 1 ||
    [llength $macros] != 9} {
    fault macros "found [llength $macros] macros, [llength $desc] descriptor, [llength $flow] flow,\
        [llength $codel] CoDel and [llength $trace] trace"
}

foreach inst $macros {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fault orientation "$name is in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault macros "$name is [$inst getPlacementStatus]"
    }
    set top [microns [$box yMax]]
    set above_grid [expr {$top - $macro_top_offset - $macro_top_grid * round(($top - $macro_top_offset) / $macro_top_grid)}]
    if {abs($above_grid) > 0.003} {
        fault macros [format "%s has its top edge at %.3f um, off the %.1f um grid plus %.1f um" $name $top \
            $macro_top_grid $macro_top_offset]
    }

    # A macro edge is flush with the core edge or leaves a channel with tapped rows.
    foreach {gap side} [list [expr {[$box xMin] - [$core xMin]}] west [expr {[$core xMax] - [$box xMax]}] east \
                             [expr {[$box yMin] - [$core yMin]}] south [expr {[$core yMax] - [$box yMax]}] north] {
        if {$gap > $tolerance && $gap < [um $narrow_core_gap]} {
            fault keepout [format "%s leaves %.2f um to the %s core edge" $name [microns $gap] $side]
        }
    }

    # Macros that face each other leave the least channel between them.
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            fault keepout "$name overlaps [plain [$other getName]]"
        } elseif {$overlap_y > 0 && [$other_box xMin] >= [$box xMax]} {
            set gap [expr {[$other_box xMin] - [$box xMax]}]
        } elseif {$overlap_x > 0 && [$other_box yMin] >= [$box yMax]} {
            set gap [expr {[$other_box yMin] - [$box yMax]}]
        } else {
            continue
        }
        if {$gap < [um $channel_minimum]} {
            fault keepout [format "%s and %s face each other across %.1f um" $name [plain [$other getName]] \
                [microns $gap]]
        }
    }
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The designed arrangement: descriptor words 0 and 1 over 2 and 3, all mirrored about x, under the north band;
# flow over CoDel tables to the east; the trace memory in the south-west.
if {[llength $desc] == 4} {
    foreach inst $desc {
        if {[$inst getOrient] ne "MX"} {
            fault orientation "[plain [$inst getName]] is in [$inst getOrient], not MX"
        }
    }
    lassign [lmap inst $desc { box_of $inst }] word0 word1 word2 word3
    if {[lindex $word0 2] > [lindex $word1 0] || [lindex $word2 2] > [lindex $word3 0] ||
        [lindex $word2 3] > [lindex $word0 1] || [lindex $word3 3] > [lindex $word1 1]} {
        fault macros "descriptor words are not 0 and 1 above 2 and 3, west to east"
    }
    set band [microns [expr {[$core yMax] - [lindex $word0 3]}]]
    if {$band < $north_band || $band > $north_band + $macro_top_grid} {
        fault macros [format "north band is %.1f um deep, set %.1f um" $band $north_band]
    }
    if {[lindex $word1 2] > [$core xMin] + $core_width / 2 + $core_width / 20} {
        fault macros "the descriptor group is not west of centre"
    }
    if {[llength $flow] == 2 && [llength $codel] == 2} {
        lassign [lmap inst [concat $flow $codel] { box_of $inst }] flow0 flow1 codel0 codel1
        if {[lindex $flow0 0] < [lindex $word1 2] || [lindex $codel0 3] > [lindex $flow0 1] ||
            [lindex $codel1 3] > [lindex $flow1 1]} {
            fault macros "flow tables are not east of the descriptor group above the CoDel tables"
        }
    }
}
if {[llength $trace] == 1} {
    lassign [box_of [lindex $trace 0]] x1 y1 x2 y2
    if {$x2 > [$core xMin] + $core_width / 2 || $y2 > [$core yMin] + $core_height / 2} {
        fault macros "the trace memory is not in the south-west"
    }
}

# KEEP-OUTS

# No cell lies within the halo of a macro.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set halo [$macro getBBox]
        if {[$box xMax] > [$halo xMin] - [um $macro_halo] + $tolerance && [$box xMin] < [$halo xMax] + [um $macro_halo] - $tolerance &&
            [$box yMax] > [$halo yMin] - [um $macro_halo] + $tolerance && [$box yMin] < [$halo yMax] + [um $macro_halo] - $tolerance} {
            fault keepout "[plain [$inst getName]] lies within the halo of [plain [$macro getName]]"
        }
    }
}

# Every gap between facing macros under the narrow width, and every narrow gap to the core edge, carries a soft
# placement blockage.
proc covered {x1 y1 x2 y2} {
    foreach blockage [$::block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box xMin] <= $x1 + $::tolerance && [$box yMin] <= $y1 + $::tolerance &&
            [$box xMax] >= $x2 - $::tolerance && [$box yMax] >= $y2 - $::tolerance} {
            return 1
        }
    }
    return 0
}
foreach inst $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    foreach other $macros {
        lassign [box_of $other] other_x1 other_y1 other_x2 other_y2
        if {$other_x1 >= $x2 && min($y2, $other_y2) > max($y1, $other_y1) && $other_x1 - $x2 < [um $narrow_channel]} {
            if {![covered $x2 [expr {max($y1, $other_y1)}] $other_x1 [expr {min($y2, $other_y2)}]]} {
                fault keepout "the channel east of [plain [$inst getName]] has no soft blockage"
            }
        }
        if {$other_y1 >= $y2 && min($x2, $other_x2) > max($x1, $other_x1) && $other_y1 - $y2 < [um $narrow_channel]} {
            if {![covered [expr {max($x1, $other_x1)}] $y2 [expr {min($x2, $other_x2)}] $other_y1]} {
                fault keepout "the channel north of [plain [$inst getName]] has no soft blockage"
            }
        }
    }
}

# The CoDel room stays at or under its density.
if {[llength $codel] == 2} {
    set room_x1 [expr {min([[[lindex $codel 0] getBBox] xMin], [[[lindex $codel 1] getBBox] xMin])}]
    set room_y2 [expr {min([[[lindex $codel 0] getBBox] yMin], [[[lindex $codel 1] getBBox] yMin])}]
    set room_y1 [expr {$room_y2 - [um $codel_room_depth]}]
    set room_x2 [$core xMax]
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        set width [expr {min([$box xMax], $room_x2) - max([$box xMin], $room_x1)}]
        set height [expr {min([$box yMax], $room_y2) - max([$box yMin], $room_y1)}]
        if {$width > 0 && $height > 0} {
            set used [expr {$used + double($width) * $height}]
        }
    }
    set density [expr {100.0 * $used / (double($room_x2 - $room_x1) * ($room_y2 - $room_y1))}]
    puts [format "CoDel room density %.1f%%" $density]
    if {$density > $codel_room_density + 5} {
        fault keepout [format "CoDel room is %.1f%% full, set %d%%" $density $codel_room_density]
    }
}

# PINS

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set north [concat enq_valid enq_ready [bits enq_desc 64] core_clk core_rst_n deq_valid deq_ready [bits deq_desc 64] \
    rpt_valid rpt_ready [bits rpt_data 32]]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain [$bterm getName]]
    set box [$bterm getBBox]
    set shapes [[lindex [$bterm getBPins] 0] getBoxes]
    set layer [[[lindex $shapes 0] getTechLayer] getName]
    if {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } else {
        set edge inside
    }
    if {$name in $north} {
        set expected north
    } elseif {[string match ahb_* $name]} {
        set expected west
    } elseif {[string match scan_* $name] || $name eq "test_mode"} {
        set expected south
    } else {
        set expected none
    }
    if {$edge ne $expected} {
        fault pins "$name is on the $edge edge, not $expected"
    }
    set layer_expected [expr {$edge eq "west" || $edge eq "east" ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {$layer ne $layer_expected} {
        fault layers "$name is on $layer, not $layer_expected"
    }
    dict set ports $name [expr {([$box xMin] + [$box xMax]) / 2}]
}

# North pins run west to east in the buffer manager's order, and core_clk enters at the centre.
set previous -1
foreach name $north {
    if {![dict exists $ports $name]} {
        fault pins "north port $name is missing"
        continue
    }
    set x [dict get $ports $name]
    if {$x <= $previous} {
        fault pins "north port $name is out of order"
    }
    set previous $x
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {[dict exists $ports core_clk] && abs([dict get $ports core_clk] - $centre) > [um $north_pin_pitch]} {
    fault pins [format "core_clk enters %.1f um from the north centre" [microns [expr {[dict get $ports core_clk] - $centre}]]]
}

# CHAINS

proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$} [[$inst getMaster] getName]
}

proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The source of a net behind buffers and inverters, as {net driver}.
proc source_of {net} {
    set driver [driver_of $net]
    while {$driver ne "NULL" && ([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    list $net $driver
}

# The pins and ports that a net reaches through buffers and pairs of inverters, with the same polarity.
proc reach {net} {
    set pins {}
    set ports {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {!$inverted} { lappend ports [plain [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [is_inverter $inst]} {
                set out [lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
                if {[$out getNet] ne "NULL"} {
                    lappend nets [list [$out getNet] [expr {$inverted ^ [is_inverter $inst]}]]
                }
            } elseif {!$inverted} {
                lappend pins $iterm
            }
        }
    }
    list $pins $ports
}

proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [plain [[lindex [$net getBTerms] 0] getName]] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__*dlclkp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Spare flops are tied off, clocked by no tree and in no chain, and are checked with the other spares below.
set flops [lmap inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![string match spare* [plain [$inst getName]]]} {
        set inst
    } else continue
}]
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(df|edf|sedf|dlx|dlr)} [[$inst getMaster] getName]]} {
        fault chains "[plain [$inst getName]] is a [[$inst getMaster] getName], not a scan flop"
    }
}
foreach flop $flops {
    dict set domain $flop [clock_port $flop]
}

proc first_stage {flop} {
    lassign [source_of [[$flop findITerm D] getNet]] net driver
    if {$driver ne "NULL" && [dict exists $::domain [$driver getInst]]} {
        return [expr {[dict get $::domain [$driver getInst]] ne [dict get $::domain $flop]}]
    }
    if {$driver ne "NULL" && [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} {
        foreach pin {RESET_B SET_B} {
            set control [$flop findITerm $pin]
            if {$control eq "NULL"} continue
            lassign [source_of [$control getNet]] control_net
            if {$control_net ne "NULL" && [llength [$control_net getBTerms]]} { return 1 }
        }
    }
    return 0
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
lassign [reach $scan_enable] enable_pins
set enabled [lmap iterm $enable_pins { if {[[$iterm getMTerm] getName] eq "SCE"} { $iterm getInst } else continue }]
foreach flop $flops {
    if {$flop ni $enabled} {
        fault chains "[plain [$flop getName]] has SCE off $scan_enable_port"
    }
}

set visited {}
set lengths {}
set chain_total [expr {$scan_core_chains + 1}]
for {set chain 0} {$chain < $chain_total} {incr chain} {
    set clock [expr {$chain == $scan_ahb_chain ? $scan_ahb_clock : $scan_core_clock}]
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    set net [$bterm getNet]
    set members {}
    set ended 0
    while {$net ne "NULL" && [llength $members] <= [llength $flops]} {
        lassign [reach $net] pins ports
        if {"$scan_out_port\[$chain\]" in $ports} {
            set ended 1
            break
        }
        set next [lmap iterm $pins { if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm getInst } else continue }]
        if {[llength $next] != 1} {
            fault chains "chain $chain branches or stops after [llength $members] flops"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $visited $flop]} {
            fault chains "[plain [$flop getName]] sits in chains [dict get $visited $flop] and $chain"
            break
        }
        dict set visited $flop $chain
        lappend members $flop
        if {[dict get $domain $flop] ne $clock} {
            fault chains "chain $chain on $clock holds [plain [$flop getName]] on '[dict get $domain $flop]'"
        }
        set net [[$flop findITerm Q] getNet]
    }
    if {!$ended} {
        fault chains "chain $chain does not reach $scan_out_port\[$chain\]"
    } elseif {![llength $members]} {
        fault chains "chain $chain is empty"
    } elseif {[first_stage [lindex $members end]]} {
        fault chains "chain $chain ends on the synchronizer first stage [plain [[lindex $members end] getName]]"
    }
    puts "Chain $chain on $clock: [llength $members] flops"
    if {$chain != $scan_ahb_chain} {
        lappend lengths [llength $members]
    }
}
foreach flop $flops {
    if {![dict exists $visited $flop]} {
        fault chains "[plain [$flop getName]] is in no chain"
    }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault chains "core chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# SPARES

set spares 0
foreach inst [$block getInsts] {
    if {![string match spare* [plain [$inst getName]]]} continue
    incr spares
    if {![$inst isFixed]} {
        fault spares "[plain [$inst getName]] is not fixed"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            fault spares "[plain [$inst getName]]/[[$iterm getMTerm] getName] is not on a tie cell"
        }
    }
}
if {!$spares} {
    fault spares "the design holds no spare cells"
}
puts "Spare cells: $spares"

# ROUTING LAYERS

set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
if {$top_signal ne "met4" || $top_clock ne "met4"} {
    fault layers "signals route up to $top_signal and clocks up to $top_clock, not met4"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
                if {$layer ni {met1 met4 met5} && $length > [um 10]} {
                    fault layers "[$net getName] has a strap on $layer"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 4} {
                fault layers "[$net getName] is routed on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}

# VERDICT

if {$faults} {
    puts "check_floorplan: $faults faults in [file tail $::env(DEF)]"
    exit 1
}
puts "check_floorplan: [file tail $::env(DEF)] meets the floorplan and scan settings"
