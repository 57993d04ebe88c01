# Timing by path class, Vt share and area, written to the stage's report

set stage $::env(STAGE)
set report_file $out/${stage}_timing.rpt
set block [ord::get_db_block]

# path classes
set macro_outputs {}
set macro_inputs {}
set block_inputs {}
set block_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set slice [expr {[[$inst getMaster] getName] eq "rfp_slice"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {clk wclk rclk}} continue
    set pin [get_pins "[$inst getName]/[$mterm getName]"]
    set output [expr {[$mterm getIoType] eq "OUTPUT"}]
    if {$slice} {
      if {$output} { lappend block_outputs $pin } else { lappend block_inputs $pin }
    } else {
      if {$output} { lappend macro_outputs $pin } else { lappend macro_inputs $pin }
    }
  }
}
set inputs [delete_from_list [all_inputs] [get_ports -quiet {clk apb_pclk}]]
group_path -name input -from $inputs
group_path -name output -to [all_outputs]
if {[llength $macro_outputs] > 0} {
  group_path -name sram_read -through $macro_outputs
  group_path -name sram_write -to $macro_inputs
}
if {[llength $block_inputs] > 0} {
  group_path -name to_slice -to $block_inputs
  group_path -name from_slice -through $block_outputs
}

# what is left falls into one group per clock
set groups {input output}
foreach clock [all_clocks] { lappend groups [get_name $clock] }
if {[llength $macro_outputs] > 0} { lappend groups sram_read sram_write }
if {[llength $block_inputs] > 0} { lappend groups to_slice from_slice }
set report [open $report_file w]
# Path ends are freed by the next search, so each slack is read at once.
foreach corner {SS FF} {
  set setup 0.0
  foreach end [find_timing_paths -path_delay max -scenes $corner -group_path_count 1] {
    set setup [expr {min($setup, [$end slack])}]
  }
  set hold 0.0
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
    set hold [expr {min($hold, [$end slack])}]
  }
  puts $report [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [expr {1e12 * $setup}] [expr {1e12 * $hold}]]
}
sta::redirect_string_begin
report_tns -max
report_tns -min
set totals [sta::redirect_string_end]
puts $report "worst of both corners: [join [split [string trim $totals] "\n"] {, }] (ps)"
puts $report ""
puts $report "worst setup slack at SS by class"
foreach group $groups {
  set ends [find_timing_paths -path_delay max -scenes SS -path_group $group -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $report [format "  %-11s no paths" $group]
  } else {
    puts $report [format "  %-11s %.1f ps" $group [expr {1e12 * [[lindex $ends 0] slack]}]]
  }
}
close $report

sta::redirect_string_begin
foreach group $groups {
  puts "===== $group"
  report_checks -scene SS -path_delay max -path_group $group -fields {fanout cap slew} -digits 1
}
set paths [sta::redirect_string_end]
set detail [open $out/${stage}_paths.rpt w]
puts $detail $paths
close $detail

# cells by flavour
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $report_file a]
puts $report ""
puts $report [format "cells %d (taps and fill left out), cell area %.1f um2, SLVT %d = %.1f%%" \
  $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
close $report
puts [exec cat $report_file]
