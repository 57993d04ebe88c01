# Hand-off constraints of one mode, written out as sta reads them on the
# routed database

source flow/setup.tcl
set_thread_count 4
if {$level eq "rfp"} {
  foreach corner {SS TT FF} {
    set block_libs($corner) [list $::env(BLOCK_VIEWS)/rfp_slice_$corner.lib]
  }
}
read_timing_views {SS TT FF}
read_db $out/final.odb

# The port budgets reference the register nearest the mean clock arrival at
# every corner, so all three are loaded with their parasitics first.
foreach corner {SS TT FF} {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
