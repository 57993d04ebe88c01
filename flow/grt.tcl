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

# Strips along the blocks' side edges
# A block's own straps reach from its obstruction's edge, 0.54 um inside its
# outline, and the router ran wires down the free strip outside it: on run
# 53's top a wire in the channel ended 63 nm into the M6 VSS strap at slice
# 1's west edge, a short that 20 passes did not mend. Where the settings
# name layers, the strip between each block's outline and its obstruction on
# its west and east edges is shut on them.
source flow/global_route.tcl
if {[info exists block_edge_layers]} {
  shut_block_edges $block_edge_layers
}

# Without -allow_congestion the router stops on any overflow left after its iterations.
route_globally $out/grt_congestion.rpt

# repair
estimate_parasitics -global_routing
global_route -start_incremental
if {![info exists grt_slew_margin]} { set grt_slew_margin 10 }
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin
if {$grt_setup_repair} {
  if {![info exists grt_setup_args]} { set grt_setup_args {} }
  if {![info exists grt_setup_margin]} { set grt_setup_margin 0 }
  # The paths from the slices' outputs read better here than extracted by
  # more than the margin, so for this repair alone the slices' output arcs
  # are slowed by a further share.
  if {[info exists grt_block_output_derate]} {
    set_timing_derate -cell_delay -late $grt_block_output_derate [get_lib_cells -quiet */rfp_slice]
  }
  repair_timing -setup -setup_margin $grt_setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" {*}$grt_setup_args
  # back to the environment's late derate
  if {[info exists grt_block_output_derate]} {
    set_timing_derate -cell_delay -late 1.05 [get_lib_cells -quiet */rfp_slice]
  }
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
