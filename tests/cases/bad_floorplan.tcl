read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ORIENTATION

# A lower descriptor macro left in R0 points its write port south.
set lower [$block findInst {u_desc_mem2\/u_sram}]
$lower setPlacementStatus PLACED
set box [$lower getBBox]
set lower_left [list [$box xMin] [$box yMin]]
$lower setOrient R0
$lower setLocation {*}$lower_left
$lower setPlacementStatus FIRM

# PINS

# Two descriptor bits swap places on the north edge.
set later [[$block findBTerm {enq_desc[4]}] getBBox]
place_pin -pin_name {enq_desc[3]} -layer met2 -location [list [ord::dbu_to_microns [expr {[$later xMax] + 1000}]] \
    [ord::dbu_to_microns [$later yMax]]] -force_to_die_boundary

# KEEP-OUTS

# One cell sits against the trace memory.
set trace [[$block findInst {u_trace_mem\/u_sram}] getBBox]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__nand2_* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$trace xMax] + 1000}] [expr {[$trace yMin] + 10880}]
        break
    }
}

# CHAINS

# One scan flop loses its scan input.
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
    }
}

# SPARES

# One spare cell is left movable, and another has an input taken off its tie.
set spares [lmap inst [$block getInsts] { if {[string match spare* [$inst getName]]} { set inst } else continue }]
[lindex $spares 0] setPlacementStatus PLACED
foreach inst [lrange $spares 1 end] {
    if {[$inst findITerm A] ne "NULL"} {
        [$inst findITerm A] disconnect
        break
    }
}

# LAYERS

# A scan output pin moves up to met5.
set bpin [lindex [[$block findBTerm {scan_out[3]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set x1 [$box xMin]
set y1 [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [$tech findLayer met5] $x1 $y1 [expr {$x1 + 1600}] [expr {$y1 + 1600}]

write_def $::env(BAD_DEF)
