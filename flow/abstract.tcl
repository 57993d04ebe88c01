# Slice views for the top: abstract LEF and a timing model for one corner

source flow/setup.tcl
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
read_timing_views [list $corner]
read_db $out/$stage.odb

# write_timing_model counts a port's driving cell into every arc, so the
# views are written with set_driving_cell turned into a no-op.
rename set_driving_cell ""
proc set_driving_cell {args} {}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)

# parasitics as far as the stage has them
switch $stage {
  place { estimate_parasitics -placement }
  cts { set_propagated_clock [all_clocks]; estimate_parasitics -placement }
  grt { set_propagated_clock [all_clocks]; estimate_parasitics -global_routing }
  final {
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $out/final.spef
  }
  default { error "no views from stage $stage" }
}

# mean register clock arrival, which the top's tree balances against
set sum 0.0
set registers [all_registers -edge_triggered -clock_pins]
foreach pin $registers { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
set insertion [open $out/rfp_slice_clock_$corner.txt w]
puts $insertion [format "clock_insertion_mean_ps %.1f" [expr {$sum / [llength $registers]}]]
close $insertion

write_timing_model -library_name rfp_slice_$corner -cell_name rfp_slice $out/rfp_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/rfp_slice.lef
}
