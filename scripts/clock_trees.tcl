source flow/common.tcl
set corner $::env(CORNER)
set corner_libraries {slow SLOW_LIB fast FAST_LIB typical TYPICAL_LIB}
if {![dict exists $corner_libraries $corner]} {
    fail "CORNER is $corner, not one of [dict keys $corner_libraries]"
}
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/reports/clock_trees_$corner.rpt"}]

# ROUTED DESIGN

set sram_libraries [expr {$corner eq "slow" ? $::env(SRAM_LIBS) : $::env(SRAM_TYPICAL_LIBS)}]
read_liberty $::env([dict get $corner_libraries $corner])
foreach lib $sram_libraries {
    read_liberty $lib
}
if {[info exists ::env(DEF)]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
    set source $::env(DEF)
} else {
    read_db $::env(INPUT)
    set source $::env(INPUT)
}

# The flow extracts only the slow and fast corners, so the typical corner is extracted here with the kit's
# nominal rules unless a SPEF is given. The timer reads it back from a file in both tools.
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
} elseif {$corner eq "typical"} {
    set spef [file rootname $report_file].spef
    if {[info commands define_process_corner] ne ""} {
        define_process_corner -ext_model_index 0 X
    }
    extract_parasitics -ext_model_file $::env(RC_RULES).nom.calibre
    write_spef $spef
} else {
    set spef $build/final/$design_top.$corner.spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# SINKS

set clocks {core_clk ahb_hclk}
set north_band_edge 1700.0          ;# um
set gate_cells [get_cells -hierarchical -filter "is_clock_gate == 1"]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set columns {0 1 2 3}
set rows {0 1 2}
set tile_width [expr {[$die xMax] / double($dbu) / [llength $columns]}]
set tile_height [expr {[$die yMax] / double($dbu) / [llength $rows]}]
set instances {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}

proc rise_arrival {pin} {
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Each clock net is followed up to its port. A net's figures are {buffers gate}: the cells above it, and the
# clock gate that it passes, if any.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_path {net} {
    set name [$net getName]
    if {[info exists ::path_of($name)]} {
        return $::path_of($name)
    }
    set ::path_of($name) {0 ""}
    set inst [net_driver $net]
    set input NULL
    if {$inst ne "NULL"} {
        foreach pin {CLK A} {
            if {[set input [$inst findITerm $pin]] ne "NULL"} break
        }
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lassign [clock_path [$input getNet]] buffers gate
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            set gate [string map {\\ ""} [$inst getName]]
        } else {
            incr buffers
        }
        set ::path_of($name) [list $buffers $gate]
    }
    return $::path_of($name)
}

# A sink's record: clock, kind, x and y in um, buffers, gate, leaf driver, and early and late arrival with the
# derates of the constraints.
set sinks {}
foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] [list $clock register $pin]
    }
}
foreach cell $gate_cells {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_name $pin] ne "CLK"} continue
        foreach clock [get_property $pin clocks] {
            dict set sinks [get_full_name $pin] [list [get_name $clock] gate $pin]
        }
    }
}

set records {}
dict for {name entry} $sinks {
    lassign $entry clock kind pin
    set inst [dict get $instances [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
        set kind sram
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set iterm [$inst findITerm [lindex [split $name /] end]]
    lassign [clock_path [$iterm getNet]] buffers gate
    set leaf [string map {\\ ""} [[net_driver [$iterm getNet]] getName]]
    dict set records $name [list $clock $kind $x $y $buffers $gate $leaf {*}[rise_arrival $pin]]
}

# The same arrivals with every derate lifted
unset_timing_derate
dict for {name record} $records {
    lassign [rise_arrival [lindex [dict get $sinks $name] 2]] early late
    dict set records $name [linsert $record end $late]
}

# PORT REGISTERS

# Clock ports are left out, since their fanout runs on through every register.
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_full_name $port]
    }
}
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} continue
    foreach end [get_fanout -from $port -flat -endpoints_only] {
        if {[lindex [split [get_full_name $end] /] end] eq "D"} {
            dict set port_registers [get_full_name [get_cells -of_objects $end]] 1
        }
    }
}
foreach start [get_fanin -to [get_ports -filter "direction == output"] -flat -startpoints_only] {
    if {![get_property $start is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
    }
}

# GROUPS

proc figures {values} {
    if {![llength $values]} {
        return [format "%6d %8s %8s %8s %8s" 0 - - - -]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%6d %8.3f %8.3f %8.3f %8.3f" [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        $high [expr {$high - $low}]
}

proc group_line {label values} {
    format "  %-44s %s" $label [figures $values]
}

set report [open $report_file w]
puts $report "Clock trees of $design_top, $corner corner, func mode, propagated clocks"
puts $report "Design: $source"
puts $report "Parasitics: $spef"
puts $report "Liberty: [file tail $::env([dict get $corner_libraries $corner])], SRAMs [join [lmap lib $sram_libraries { file tail $lib }] {, }]"
puts $report "North band: y > $north_band_edge um. Times in ns, rising edge at the sink, no clock source latency."
puts $report ""
set heading [format "  %-44s %6s %8s %8s %8s %8s" group sinks min mean max skew]

foreach clock $clocks {
    set mine [dict filter $records script {name record} { expr {[lindex $record 0] eq $clock} }]
    set plain {}
    set early {}
    set late {}
    set groups {}
    set leaves {}
    dict for {name record} $mine {
        lassign $record - kind x y buffers gate leaf early_time late_time time
        set inst [join [lrange [split $name /] 0 end-1] /]
        if {$kind eq "gate"} {
            dict lappend groups gate $time
            continue
        }
        lappend plain $time
        lappend early $early_time
        lappend late $late_time
        dict lappend leaves $leaf $time
        if {$kind eq "sram"} {
            dict lappend groups sram $time
            continue
        }
        dict lappend groups registers $time
        dict lappend groups place:[expr {int($y / $tile_height)}],[expr {int($x / $tile_width)}] $time
        set unit [lindex [split $inst /.] 0]
        dict lappend groups unit:$unit $time
        if {[dict exists $port_registers $inst]} {
            dict lappend groups port $time
        }
        if {$gate ne ""} {
            dict lappend groups gated $time
            dict lappend groups gated:$gate $time
        }
        if {![dict exists $port_registers $inst] && $gate eq ""} {
            dict lappend groups [expr {$y > $north_band_edge ? "north" : "south"}] $time
        }
    }
    puts $report "CLOCK $clock"
    puts $report ""
    puts $report "Insertion delay and skew over the registers and SRAM clock pins, clock gate pins apart"
    puts $report $heading
    puts $report [group_line "no derate" $plain]
    puts $report [group_line "derated, early arrival" $early]
    puts $report [group_line "derated, late arrival" $late]
    if {[llength $plain]} {
        puts $report [format "  derated, latest late against earliest early, no CRPR %21.3f" \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
    }
    puts $report ""
    puts $report "Groups, no derate. The last five groups are registers, and the north band and the rest hold neither port"
    puts $report "registers nor gated ones."
    puts $report $heading
    foreach {label key} {
        "SRAM clock pins (clk0, clk1)" sram
        "clock gate pins (sdlclkp CLK)" gate
        "registers" registers
        "port registers" port
        "registers behind clock gates" gated
        "other registers, north band" north
        "other registers, rest of the core" south
    } {
        puts $report [group_line $label [expr {[dict exists $groups $key] ? [dict get $groups $key] : {}}]]
    }
    puts $report ""
    puts $report "Registers behind each clock gate, no derate"
    puts $report $heading
    foreach key [lsort [dict keys $groups gated:*]] {
        puts $report [group_line [string range $key 6 end] [dict get $groups $key]]
    }
    puts $report ""
    puts $report "Registers by unit, no derate"
    puts $report $heading
    foreach key [lsort [dict keys $groups unit:*]] {
        puts $report [group_line [string range $key 5 end] [dict get $groups $key]]
    }
    puts $report ""
    puts $report [format "Registers by place, mean arrival and count in tiles of %.0f by %.0f um, no derate" $tile_width $tile_height]
    puts $report [format "  %-18s%s" "y \\ x" [join [lmap column $columns {
        format "%18s" [format "%.0f-%.0f" [expr {$column * $tile_width}] [expr {($column + 1) * $tile_width}]]
    }] ""]]
    foreach row [lreverse $rows] {
        set line [format "  %-18s" [format "%.0f-%.0f" [expr {$row * $tile_height}] [expr {($row + 1) * $tile_height}]]]
        foreach column $columns {
            set values [expr {[dict exists $groups place:$row,$column] ? [dict get $groups place:$row,$column] : {}}]
            if {[llength $values]} {
                append line [format "%18s" [format "%.3f (%d)" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]]
            } else {
                append line [format "%18s" -]
            }
        }
        puts $report $line
    }
    puts $report ""

    # Earliest and latest leaf buffers
    set ranked [lsort -real -index 1 [lmap {leaf values} $leaves {
        list $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $values
    }]]
    set count [expr {min(5, [llength $ranked])}]
    puts $report "Leaf drivers, the $count earliest and the $count latest by mean arrival of their sinks, no derate"
    puts $report $heading
    set picked {}
    foreach line [concat [lrange $ranked 0 $count-1] [lrange $ranked end-[expr {$count - 1}] end]] {
        dict set picked [lindex $line 0] [lindex $line 2]
    }
    dict for {leaf values} $picked {
        puts $report [group_line $leaf $values]
    }
    puts $report ""

    # Earliest and latest sinks
    set ranked [lsort -real -index 1 [lmap {name record} $mine {
        if {[lindex $record 1] eq "gate"} continue
        list $name [lindex $record end] {*}[lrange $record 1 5]
    }]]
    set count [expr {min(10, [llength $ranked])}]
    foreach {title picked} [list earliest [lrange $ranked 0 $count-1] latest [lreverse [lrange $ranked end-[expr {$count - 1}] end]]] {
        puts $report "The $count $title sinks, no derate"
        puts $report [format "  %-64s %8s %-8s %8s %8s %7s  %s" sink arrival kind x y buffers gate]
        foreach line $picked {
            lassign $line name time kind x y buffers gate
            if {[dict exists $port_registers [join [lrange [split $name /] 0 end-1] /]]} {
                set kind port
            }
            puts $report [format "  %-64s %8.3f %-8s %8.1f %8.1f %7d  %s" $name $time $kind $x $y $buffers $gate]
        }
        puts $report ""
    }
}
close $report
puts "wrote $report_file"
