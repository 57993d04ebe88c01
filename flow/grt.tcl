# Global route, then repair on the routed parasitics

source flow/setup.tcl
source flow/checks.tcl
source flow/clock_report.tcl
source flow/settings/${level}_route.tcl
read_timing_views
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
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
# Where the settings give a reach, a span's driver that stands farther than
# that across from its slice pins' column is moved over the column, where it
# stands above the upper slice: run 89's worst lane after the ECO,
# u_slice3/req_bank[19], had its BUFx16f 116.5 um west of the column and
# drove that wire's 4.2 kOhm ahead of the 120 um span (220.1 ps of wire,
# 662 ps of slew at the pin). Moved, the driver's own input net carries the
# run across, and the setup repair after it may buffer that net. A span
# whose pins stand in more than one column, or whose driver would land on a
# block, stays where it is.
set span_moves 0
proc move_span_driver {driver net} {
  global span_driver_reach
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] isBlock]} { lappend xs [lindex [$other getAvgXY] 1] }
  }
  set xs [lsort -integer $xs]
  if {[lindex $xs end] - [lindex $xs 0] > $dbu} return
  set column [lindex $xs 0]
  set box [$driver getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {abs($centre - $column) <= $span_driver_reach * $dbu} return
  set x [expr {$column - [$box getDX] / 2}]
  set y [$box yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    if {$x + [$box getDX] > [$b xMin] && $x < [$b xMax] && $y + [$box getDY] > [$b yMin] && $y < [$b yMax]} return
  }
  puts [format "span drivers: %s of %s moved from %.2f to %.2f um" [$driver getName] [$net getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {$x / double($dbu)}]]
  $driver setLocation $x $y
  incr ::span_moves
}
# span drivers
# The request lanes into the lower slices cross an upper slice on M7 with
# no room for a buffer, and the repair left a BUFx3 or BUFx4 to drive the
# whole span (run 79: -6.0 ps at sign-off, where a BUFx12f gained 27 ps on
# the same extracted wire). Where the settings name the cells, the buffer or
# inverter that drives such a pin is sized up where it stands, and the
# span is then kept from repair.
if {[info exists span_driver_buffer]} {
  set sized 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] != 0} continue
    foreach iterm [$inst getITerms] {
      if {![regexp $span_pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} { set driver [$other getInst] }
      }
      if {$driver eq ""} continue
      set master [[$driver getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set target $span_driver_buffer
      } elseif {[regexp {^INV} $master]} {
        set target $span_driver_inverter
      } else {
        continue
      }
      if {$master ne $target} {
        $driver swapMaster [[ord::get_db] findMaster $target]
        incr sized
      }
      [$iterm getNet] setDoNotTouch 1
      incr kept
      if {[info exists span_driver_reach]} { move_span_driver $driver [$iterm getNet] }
    }
  }
  puts "span drivers: $sized sized up, $kept spans kept from repair"
  if {[info exists span_driver_reach]} {
    puts "span drivers: $::span_moves moved over their pins' column"
  }
  # The incremental route does not restore a moved driver's nets from their
  # old guides (GRT-0304), and on run 99 it gave 7 of 80 moved span nets
  # guides with no M7 over the upper slice: routed round slice 1 on M2 to M6,
  # 284 to 351 um each, one of them 12.8 kOhm and -375.7 ps at SS. So once
  # drivers have moved, every net is routed globally again from the new
  # placement (run 100: 7 minutes, no GRT-0304, -50.1 ps at SS on the lanes).
  if {$::span_moves > 0} {
    global_route -end_incremental -congestion_report_file $out/grt_congestion_moves.rpt
    route_globally $out/grt_congestion_moved.rpt
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
  # A sized-up driver loads the cell ahead of it more than the repair saw:
  # on run 82's routed top an INVx3 drove a BUFx12f's 36.5 fF and 22 fF of
  # wire, and that lane into slice 3 missed setup by 9.5 ps after the ECO's
  # swaps. So the setup repair runs again by sizing alone, the spans kept.
  if {($sized > 0 || $span_moves > 0) && $grt_setup_repair} {
    if {[info exists grt_block_output_derate]} {
      set_timing_derate -cell_delay -late $grt_block_output_derate [get_lib_cells -quiet */rfp_slice]
    }
    # with drivers moved, their input nets may take repeaters too
    set sequence "sizeup,swap,vt_swap"
    if {$::span_moves > 0} { set sequence "sizeup,swap,buffer,vt_swap" }
    repair_timing -setup -setup_margin $grt_setup_margin -sequence $sequence {*}$grt_setup_args
    if {[info exists grt_block_output_derate]} {
      set_timing_derate -cell_delay -late 1.05 [get_lib_cells -quiet */rfp_slice]
    }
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
