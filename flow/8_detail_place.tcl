source flow/common.tcl
load_stage $::env(INPUT)
set_dont_use $place_dont_use

# PORT BUFFERS

buffer_ports -inputs -outputs

# REPAIR

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
global_connect

# LEGALIZATION

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_design_area
report_wns
report_tns
save_stage
