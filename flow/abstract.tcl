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

# The top's shift mode times scan_en into the slice, so the views carry its
# setup and hold. The top's functional modes hold the pin at 0.
unset_case_analysis [get_ports scan_en]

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

# The inputs' setup and hold values, timed on the slice and written over the
# model's, at input slews (ps) from none to the top's slew limit; at the top,
# 90% of the slices' input pins had up to 163 ps and the slowest 303 ps (run 68).
source flow/view_checks.tcl
set view_check_slews {0 160 320}
set values [measure_view_checks clk $view_check_slews]
set patched [patch_view_checks $out/rfp_slice_$corner.lib $values $view_check_slews]
puts "view checks: $patched setup and hold values at $corner, over input slews of $view_check_slews ps"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/rfp_slice.lef
}
