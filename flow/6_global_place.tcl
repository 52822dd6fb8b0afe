source flow/common.tcl
load_stage $::env(INPUT)
set_dont_use $place_dont_use
set block [ord::get_db_block]

# CODEL ROOM

# The CoDel unit sits under its tables, and the change order adds logic there, over their width. Global placement holds that area at
# a reduced density. The partial blockage is taken out again afterwards, because the taps under it are fixed cells
# that legalization and DEF readers would refuse.
set codel [find_macros $codel_pattern]
set room_x1 [tcl::mathfunc::min {*}[lmap inst $codel { [$inst getBBox] xMin }]]
set room_x2 [[$block getCoreArea] xMax]
set room_y2 [tcl::mathfunc::min {*}[lmap inst $codel { [$inst getBBox] yMin }]]
set room_y1 [expr {$room_y2 - [um $codel_room_depth]}]
set room [odb::dbBlockage_create $block $room_x1 $room_y1 $room_x2 $room_y2]
$room setMaxDensity $codel_room_density
set room_file [open $build/codel_room.txt w]
puts $room_file [format "codel_room %.3f %.3f %.3f %.3f %d" [ord::dbu_to_microns $room_x1] \
    [ord::dbu_to_microns $room_y1] [ord::dbu_to_microns $room_x2] [ord::dbu_to_microns $room_y2] $codel_room_density]
close $room_file

# GLOBAL PLACEMENT

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed \
    -routability_target_rc_metric $place_route_target
odb::dbBlockage_destroy $room

# ELECTRICAL REPAIR

# scan_en reaches every flop and is held by case analysis in the functional constraints, so its tree needs
# -case_ports.
estimate_parasitics -placement
repair_design -case_ports
global_connect

report_design_area
save_stage
