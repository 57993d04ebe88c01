# Repair and detailed placement after global placement and scan stitching

source flow/setup.tcl
source flow/checks.tcl
read_timing_views
read_db $out/scan.odb
read_constraints $::env(SDC)
check_constraints

# electrical repair, then setup at placement
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
if {$repair_setup_at_place} {
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -verbose
}

# legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros $macro_boundary
check_supplies

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# reports
estimate_parasitics -placement
source flow/report_timing.tcl
