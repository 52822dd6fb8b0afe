read_db $::env(INPUT)
set block [ord::get_db_block]

# MACRO

# The trace memory turned by a quarter, which no SRAM may be.
set trace [$block findInst {u_trace_mem\/u_sram}]
$trace setPlacementStatus PLACED
$trace setOrient R90
$trace setPlacementStatus FIRM

# SUPPLY

# One cell loses its power pin.
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__nand2_* [[$inst getMaster] getName]]} {
        [$inst findITerm VPWR] disconnect
        break
    }
}

# ENDPOINT

# A new output port, which the constraints do not time.
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        set port [odb::dbBTerm_create [[$inst findITerm Q] getNet] spare_out]
        $port setIoType OUTPUT
        break
    }
}

write_db $::env(BAD_ODB)
