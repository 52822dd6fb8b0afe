source flow/common.tcl

read_db $::env(INPUT)
read_views
set block [ord::get_db_block]
set mode $::env(MODE)
set faults 0

proc fault {kind message} {
    puts "FAULT $kind: $message"
    incr ::faults
}

# CONSTRAINTS

# Every constraint must match something, and every endpoint must be timed.
set log $build/reports/constraints_$mode.log
log_begin $log
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [set ${mode}_sdc]}]
read_sdc $sdc
check_setup -verbose
log_end
# The spare flops are clocked by no tree, so their clock pins are the only unclocked ones allowed.
set file [open $log]
set lines [split [read $file] "\n"]
close $file
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![regexp {^\[(WARNING|ERROR)|^Warning|^Error} $line]} continue
    if {[regexp {unclocked register/latch pin} $line]} {
        set others {}
        set spares 0
        while {[string match "  *" [lindex $lines [expr {$index + 1}]]]} {
            incr index
            set pin [string trim [lindex $lines $index]]
            if {[string match spare*/CLK $pin]} { incr spares } else { lappend others $pin }
        }
        if {![llength $others] && $spares} {
            puts "$mode: $spares unclocked clock pins, all of spare flops"
            continue
        }
    }
    if {[regexp -nocase {unconstrained|missing set_(input|output)_delay|no clock} $line]} {
        fault endpoints "$mode: $line"
    } else {
        fault constraints "$mode: $line"
    }
}

# MACROS

set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fault macros "$name is in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
        fault macros "$name leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        fault macros "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault macros "$name overlaps [$other getName]"
        }
    }
}

# PLACEMENT

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        fault placement "[$inst getName] is not placed"
    }
}
if {[catch {check_placement} message]} {
    fault placement $message
}

# SUPPLIES

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            fault supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        fault supplies "$net_name grid: $message"
    }
}

if {$faults} {
    fail "$faults faults in the $mode check of [file tail $::env(INPUT)]"
}
puts "Design check of [file tail $::env(INPUT)] in $mode: clean"
