# Slice views for the top: abstract LEF and a timing model for one corner

source flow/setup.tcl
set corner $::env(CORNER)
read_timing_views [list $corner]
read_db $out/place.odb

# write_timing_model counts a port's driving cell into every arc, so the
# views are written with set_driving_cell turned into a no-op.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_constraints $::env(SDC)

estimate_parasitics -placement
write_timing_model -library_name rfp_slice_$corner -cell_name rfp_slice $out/rfp_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/rfp_slice.lef
}
