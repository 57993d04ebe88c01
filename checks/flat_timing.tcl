# Usage: [SLICE_NETLIST=build/rfp_slice/final.v SLICE_PARASITICS=build/rfp_slice/final TOP_NETLIST=build/rfp/final.v TOP_PARASITICS=build/rfp/final FUNC_SDC=constraints/rfp_func.sdc SHIFT_SDC=constraints/rfp_shift.sdc] sta -no_init -exit -threads 4 checks/flat_timing.tcl

set check_name flat_timing
source checks/common.tcl
run_each {{func SS} {func FF} {shift SS} {shift FF}} "no negative slack through the hierarchy"

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [require_file [env_or [string toupper $mode]_SDC constraints/rfp_$mode.sdc]]

set copies [load_level rfp $corner]
require_annotation
set ::clock_tree_built 1
read_constraints_strictly $sdc
set_propagated_clock [all_clocks]

# Slack of every endpoint, the worst and the sum of the negative ones.
proc slack_summary {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} { check_error "no timed endpoint ($delay)" }
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
  }
  return [list [expr {1e12 * $worst}] [expr {1e12 * $total}] [llength $ends] $failing]
}

puts "flat timing: rfp with [llength $copies] slice copies, $mode at $corner, $sdc"
foreach {check delay} {setup max hold min} {
  lassign [slack_summary $delay] wns tns endpoints failing
  puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d of %d endpoints negative" $mode $corner $check $wns $tns $failing $endpoints]
  figure flat_${check}_wns_ps_${mode}_$corner [format %.1f $wns]
  figure flat_${check}_tns_ps_${mode}_$corner [format %.1f $tns]
  if {$wns < 0} { miss [format "%s slack %.1f ps at %s in %s" $check $wns $corner $mode] }
  report_checks -path_delay $delay -group_path_count 5 -format end
  report_checks -path_delay $delay -fields {slew cap fanout} -digits 1
}

finish "no negative slack through the hierarchy in $mode at $corner"
