source flow/common.tcl
source flow/corners.tcl
load_corners $::env(INPUT)
set block [ord::get_db_block]

proc cell_places {} {
    lsort [lmap inst [[ord::get_db_block] getInsts] {
        list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }]
}

# Every step must leave each cell as the second revision has it.
proc check_cells {step} {
    if {[cell_places] ne $::places_before} {
        fail "$step changed a cell's master, place or orientation, or the cell count"
    }
}
set places_before [cell_places]

# DETAILED ROUTE

# The router keeps the standing wires and routes the nets that the edit opened.
detailed_route -output_drc $build/reports/route_drc.rpt -or_seed $route_seed -bottom_routing_layer met1 \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
check_cells "detailed routing"

# ANTENNAS

# A diode would be a new cell, so antennas are repaired by bridges to another layer alone.
repair_antennas $antenna_diode -ratio_margin $antenna_margin -jumper_only
check_cells "antenna repair"
detailed_route -output_drc $build/reports/route_drc.rpt -or_seed $route_seed -bottom_routing_layer met1 \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
check_cells "the second detailed route"
check_antennas -report_file $build/reports/antenna_detail_route.rpt
drt::check_drc -output_file $build/reports/route_check.rpt

check_placement

# The tie nets of the spares, the ones the edit took pins from among them, keep dont_touch again.
foreach net [$block getNets] {
    if {[string match spare*_tie_*_low [$net getName]]} { $net setDoNotTouch 1 }
}

# FINAL DATABASE

set final $build/final
file mkdir $final
write_db $final/$design_top.odb
write_def $final/$design_top.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final/$design_top.v
save_stage
