# Timing ECO on the routed design: repair on extracted parasitics, then reroute what changed

source flow/setup.tcl
source flow/checks.tcl
source flow/settings/${level}_route.tcl
source flow/settings/${level}_eco.tcl
read_timing_views
read_db $out/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_input.spef
foreach corner {SS FF} { read_spef -corner $corner $out/eco_input.spef }

proc worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner]
  if {[llength $paths] == 0} { return 0.0 }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
set before [list [worst max SS] [worst min FF] [worst min SS]]
puts [format "eco: before, setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps" {*}$before]

# The final stage's Vt swap mends small setup misses without rerouting, so
# a miss starts a reroute only below its trigger.
if {![info exists eco_setup_trigger]} { set eco_setup_trigger 0 }
if {![info exists eco_hold_trigger]} { set eco_hold_trigger 0 }
set needed [expr {[lindex $before 0] < $eco_setup_trigger}]
foreach slack [lrange $before 1 end] {
  if {$slack < $eco_hold_trigger} { set needed 1 }
}
if {[info exists eco_enabled] && !$eco_enabled} { set needed 0 }
if {!$needed} {
  puts "eco: nothing below the triggers, the routed database goes on unchanged"
  file copy -force $out/route_drc.rpt $out/eco_drc.rpt
  write_db $out/eco.odb
  exit
}

# cells as they stand
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# repair
# The global router is set up first, since a resized cell marks its nets
# for it, and it gives the new guides for the reroute below. Rebuffering
# would read global routes that this routed database no longer matches
# (RSZ-0074), so setup is mended by sizing, pin swaps and Vt alone.
source flow/global_route.tcl
route_globally $out/eco_congestion.rpt
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,vt_swap"
if {[worst min FF] < 0 || [worst min SS] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# The unchanged cells are locked around legalization, so that only the
# resized ones can move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] \
      || [dict get $locations $name] ne [$inst getLocation]} { incr changed }
}
puts "eco: $changed cells new, resized or moved"

check_placement -verbose
global_connect
check_macros $macro_boundary
check_supplies

# reroute
# Routed again from the changed cells alone, the detailed router met more
# than a million violations on the nets it kept, so every signal and clock
# wire is taken off and the whole design is routed again on the new guides.
global_route -end_incremental -congestion_report_file $out/eco_congestion_repair.rpt
release_grid_ceiling
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $router_passes -verbose 1
set markers [regexp -all -line {^\s*violation type:} [exec cat $out/eco_drc.rpt]]
puts "eco: detailed route, $markers markers left"
write_db $out/eco.odb
