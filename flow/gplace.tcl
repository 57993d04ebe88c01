# Global placement, timing driven, from the floorplan

source flow/setup.tcl
source flow/checks.tcl
read_timing_views
read_db $out/floorplan.odb
read_constraints $::env(SDC)
check_constraints

if {![info exists place_args]} { set place_args {} }
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 {*}$place_args

global_connect
check_macros $macro_boundary
check_supplies 0
estimate_parasitics -placement
report_tns
report_wns
write_db $out/gplace.odb
