source flow/common.tcl
source flow/corners.tcl
load_corners $::env(INPUT)
set block [ord::get_db_block]
source $::env(ECO_CONNECTIONS)

# The database escapes the hierarchy divider and the bit brackets of flat instance names.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    return $net
}

proc find_pin {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $inst_name/$pin" }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# START

remove_fillers
global_route -start_incremental
set base_insts [$block getInsts]

# PATCH NETLIST

set source [open $::env(ECO_PATCH)]
set text [read $source]
close $source
set cells [regexp -all -inline {(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(([^;]*)\);} $text]
if {![llength $cells]} { fail "no cells in $::env(ECO_PATCH)" }

# Patch nets: the inputs are base nets, the register inputs the new registers' outputs, everything else new.
dict for {port net} $eco_inputs {
    dict set patch_net $port [find_net $net]
}
set new_nets {}
proc patch_net {name} {
    global patch_net new_nets block
    if {![dict exists $patch_net $name]} {
        set net [odb::dbNet_create $block "eco_$name"]
        if {$net eq "NULL"} { fail "net eco_$name exists" }
        dict set patch_net $name $net
        lappend new_nets $net
    }
    dict get $patch_net $name
}

# ADDED REGISTERS

# The new registers take the clock leaf and the scan enable of the decision-copy register of count bit 0,
# and join its scan chain just ahead of it.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    fail "no driver on [$net getName]"
}

set anchor [driver_inst [find_net [dict get $eco_inputs count_0]]]
set clock_net [[$anchor findITerm CLK] getNet]
set scan_enable_net [[$anchor findITerm SCE] getNet]
set scan_in_net [[$anchor findITerm SCD] getNet]
lassign [centre $anchor] anchor_x anchor_y
set scan_master [[ord::get_db] findMaster $eco_scan_register]
if {$scan_master eq "NULL"} { fail "no master $eco_scan_register" }
set new_insts {}
set rewired_nets {}
if {[llength $eco_registers]} {
    puts "ECO registers on clock net [$clock_net getName], ahead of [$anchor getName] in its scan chain"
    set previous $scan_in_net
    foreach {name port} $eco_registers {
        set inst [odb::dbInst_create $block $scan_master [string map {/ \\/ [ \\[ ] \\]} $name]]
        lappend new_insts $inst
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable_net
        [$inst findITerm SCD] connect $previous
        set q [patch_net $port]
        [$inst findITerm Q] connect $q
        set previous $q
        dict set register_of $port $inst
    }
    [$anchor findITerm SCD] disconnect
    [$anchor findITerm SCD] connect $previous
    lappend rewired_nets $clock_net $scan_enable_net $scan_in_net
}

# PATCH CELLS

foreach {match master_name name body} $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    set inst [odb::dbInst_create $block $master "eco$name"]
    lappend new_insts $inst
    foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set net_name [string trim $net_name]
        if {$net_name eq ""} continue
        [$inst findITerm $pin] connect [patch_net $net_name]
    }
}

# Pins that the change holds at a constant take it from one tie cell of their own.
if {[llength $eco_ties]} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] eco_tie]
    lappend new_insts $tie
    set tie_nets [list [odb::dbNet_create $block eco_tie_low] [odb::dbNet_create $block eco_tie_high]]
    [$tie findITerm LO] connect [lindex $tie_nets 0]
    [$tie findITerm HI] connect [lindex $tie_nets 1]
    lappend new_nets {*}$tie_nets
    foreach {inst_name pin value} $eco_ties {
        set iterm [find_pin $inst_name $pin]
        lappend rewired_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect [lindex $tie_nets $value]
    }
}

# Each output takes over the pins that it replaces, the registers' data inputs among them.
dict for {port pins} $eco_outputs {
    set net [patch_net $port]
    foreach {inst_name pin} $pins {
        set iterm [find_pin $inst_name $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} { lappend rewired_nets $old }
        $iterm disconnect
        $iterm connect $net
    }
}
foreach {name port} $eco_registers {
    set iterm [[dict get $register_of $port] findITerm D]
    if {[$iterm getNet] eq "NULL"} { fail "register $name has no data input" }
}
global_connect

# PLACEMENT

# A new cell starts at the mean place of the pins that it shares nets with, leaving out the clock and scan
# pins and the registers of other units (the interval register and the cycle counter lie far from the CoDel
# logic), and cells that meet only new cells follow those once they are placed. The legalizer then moves only new cells, with the base locked.
proc joins {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced] || [[$other getMTerm] getName] in {SCD SCE}} continue
            set name [string map {\\ ""} [$other_inst getName]]
            if {[[$other_inst getMaster] isSequential] && ![string match u_codel_unit/* $name]} continue
            lappend places [centre $other_inst]
        }
    }
    return $places
}

set unplaced $new_insts
for {set round 0} {$round < 10 && [llength $unplaced]} {incr round} {
    set waiting {}
    set placed_now {}
    foreach inst $unplaced {
        set places [joins $inst]
        if {![llength $places]} {
            lappend waiting $inst
            continue
        }
        set x [expr {int([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places])}]
        set y [expr {int([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places])}]
        lappend placed_now [list $inst $x $y]
    }
    foreach item $placed_now {
        lassign $item inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
foreach inst $unplaced {
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
}

# New cells keep eco_cell_padding sites free on each side while they are legalized, so that they do not pack
# the rows whose tracks the base's wires take (settings).
foreach inst $base_insts {
    set is_base($inst) 1
}
proc pad_new_cells {sites} {
    set names {}
    foreach inst [$::block getInsts] {
        if {![info exists ::is_base($inst)]} { lappend names [string map {\\ ""} [$inst getName]] }
    }
    set_placement_padding -instances [get_cells $names] -left $sites -right $sites
}

set base_status {}
foreach inst $base_insts {
    dict set base_status $inst [$inst getPlacementStatus]
    if {[$inst isPlaced] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites
pad_new_cells $eco_cell_padding
detailed_placement
set_placement_padding -masters $padded_cells -left 0 -right 0
pad_new_cells 0
dict for {inst status} $base_status {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus $status
    }
}
check_placement

# REPAIR

# Only the new cells are sized, and buffers go in only on nets that sizing leaves over a limit or late, so
# that no base cell changes or moves. The spare cells keep their dont_touch for later metal-only changes.
estimate_parasitics -placement
report_corners "ECO placed"
set new_names [lmap inst $new_insts { string map {\\ ""} [$inst getName] }]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]

# Buffers go in only on nets that the patch reads, drives or takes pins from, and on the logic between its
# outputs and the next registers. The placement estimates read the base's other paths later than its
# extraction does, the SRAM reads at ss among them, and buffers put into those made them later when routed.
proc fanout_nets {nets} {
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return [dict keys $seen]
}
set output_nets [lmap port [dict keys $eco_outputs] { dict get $patch_net $port }]
set patch_nets [lsort -unique [concat [dict values $patch_net] $rewired_nets $new_nets [fanout_nets $output_nets]]]
foreach net [$block getNets] {
    $net setDoNotTouch 1
}
foreach net $patch_nets {
    $net setDoNotTouch 0
}
puts "ECO repair nets: [llength $patch_nets] of [llength [$block getNets]]"
set_dont_use $eco_dont_use
repair_timing -setup -sequence size -setup_margin 0.0
repair_design -slew_margin $slew_margin
repair_timing -setup -sequence {size buffer swap} -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
unset_dont_touch [get_cells *]
set_dont_touch [get_cells spare*]
foreach inst $base_insts {
    $inst setPlacementStatus LOCKED
}
set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites
pad_new_cells $eco_cell_padding
detailed_placement
set_placement_padding -masters $padded_cells -left 0 -right 0
pad_new_cells 0
dict for {inst status} $base_status {
    $inst setPlacementStatus $status
}
check_placement
set new_insts [lmap inst [$block getInsts] { if {$inst in $base_insts} continue else { set inst } }]
estimate_parasitics -placement
report_corners "ECO repaired"

# ROUTES

# Nets whose pins changed lose their wires and are routed again.
# A clock net keeps its wires, since the clock tree is frozen, unless a new register joins it.
foreach net [lsort -unique [concat $rewired_nets $new_nets]] {
    if {[$net getSigType] eq "CLOCK" && ![llength $eco_registers]} {
        fail "the edit would reroute clock net [$net getName]"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

estimate_parasitics -global_routing
report_corners "ECO edit"
puts "ECO cells added: [llength $new_insts]"
save_stage
