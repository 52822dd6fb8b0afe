source flow/common.tcl
read_db $::env(STAGE_ODB)
read_views
set block [ord::get_db_block]

# The scan outputs are taken off the compared netlist, as they are off the reference.
foreach bterm [$block getBTerms] {
    if {[string match "$scan_out_port*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells [list $tap_cell] $::env(EQUIV_NETLIST)
