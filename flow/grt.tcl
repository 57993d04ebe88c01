# Global route, then repair on the routed parasitics

source flow/setup.tcl
source flow/checks.tcl
source flow/clock_report.tcl
source flow/settings/${level}_route.tcl
read_timing_views
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Without -allow_congestion the router stops on any overflow left after its iterations.
source flow/global_route.tcl
route_globally $out/grt_congestion.rpt

# repair
estimate_parasitics -global_routing
global_route -start_incremental
if {![info exists grt_slew_margin]} { set grt_slew_margin 10 }
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin
if {$grt_setup_repair} {
  if {![info exists grt_setup_args]} { set grt_setup_args {} }
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" {*}$grt_setup_args
}
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion_repair.rpt

check_placement -verbose
global_connect
check_macros $macro_boundary
check_supplies
release_grid_ceiling
write_db $out/grt.odb

# reports
estimate_parasitics -global_routing
report_clock_arrivals $out/grt_clock.rpt
source flow/report_timing.tcl
