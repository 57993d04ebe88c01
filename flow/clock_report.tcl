# Clock arrival at the registers, late (slowest corner) and early (fastest corner)

proc clock_arrivals {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $late $early]
}

proc summary {values} {
  if {[llength $values] == 0} { error "no clock arrivals to summarize" }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# worst clock pin slew of the registers, late corner
proc worst_clock_slew {} {
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
  }
  return [list $worst_slew $worst_pin]
}

# Registers of this level, then the macro clock pins, each as min, mean and max.
proc report_clock_arrivals {file} {
  set registers [all_registers -edge_triggered -clock_pins]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend macros [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  lassign [clock_arrivals $registers] late early
  lassign [worst_clock_slew] worst_slew worst_pin
  set report [open $file w]
  puts $report [format "registers   %d clock pins" [llength $registers]]
  puts $report [format "  late   min %.1f mean %.1f max %.1f ps" {*}[summary $late]]
  puts $report [format "  early  min %.1f mean %.1f max %.1f ps" {*}[summary $early]]
  puts $report [format "  slew   max %.1f ps at %s" $worst_slew $worst_pin]
  if {[llength $macros] > 0} {
    lassign [clock_arrivals $macros] late early
    puts $report [format "macros      %d clock pins" [llength $macros]]
    puts $report [format "  late   min %.1f mean %.1f max %.1f ps" {*}[summary $late]]
    puts $report [format "  early  min %.1f mean %.1f max %.1f ps" {*}[summary $early]]
  }
  close $report
  puts [exec cat $file]
}
