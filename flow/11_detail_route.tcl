source flow/common.tcl
source flow/corners.tcl
load_corners $::env(INPUT)

# DETAILED ROUTE

detailed_route -output_drc $build/reports/route_drc.rpt -or_seed $route_seed -bottom_routing_layer met1 \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1

# ANTENNAS

# The routed wires are checked again with the same margin. The router goes on from the standing wires and routes
# only what the repair changed.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
detailed_route -output_drc $build/reports/route_drc.rpt -or_seed $route_seed -bottom_routing_layer met1 \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1

# CHECKS

check_antennas -report_file $build/reports/antenna_detail_route.rpt
drt::check_drc -output_file $build/reports/route_check.rpt
save_stage
