# Setup and hold values of the slice's inputs, measured and written over the timing model's
#
# write_timing_model gives each input a single setup and hold value, taken
# at no input slew. On run 44's slice at SS its setup values came out 13 to
# 32 ps under the slice's own timing of the same paths (median 27 ps, all
# 438 timed inputs), its hold values 14 to 23 ps under, and a request lane
# into slice 2 saw 230 ps of slew at the pin in run 68's top, which costs its
# input buffer 30 ps more. So each check is timed here on the extracted
# slice: the input is launched at the clock's edge with no input delay, and
# the check value is the worst over its paths of data arrival, less the
# capture clock's arrival, plus the register's setup or hold time, with no
# uncertainty (the top adds its own). This is done at each input slew of
# view_check_slews, and the model's scalar values are replaced by a table
# over the input's transition.

# Worst value of each check from one input, at the input slew as set:
# {setup|hold.rise|fall} -> ps, with no entry for a check that no path times
proc port_checks {port} {
  set values [dict create]
  foreach transition {rise fall} {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -${transition}_from $port -path_delay $delay \
                     -group_path_count 1000 -endpoint_path_count 1] {
        if {![$end is_check]} continue
        # launched at the edge, with the capture clock's arrival from its own edge
        set arrival [$end data_arrival_time]
        set clock_arrival [$end target_clk_delay]
        if {$check eq "setup"} {
          set value [expr {($arrival - $clock_arrival + [$end margin]) * 1e12}]
        } else {
          set value [expr {($clock_arrival + [$end margin] - $arrival) * 1e12}]
        }
        if {$worst eq "" || $value > $worst} { set worst $value }
      }
      if {$worst ne ""} { dict set values $check.$transition $worst }
    }
  }
  return $values
}

# values: dict of {pin setup|hold.rise|fall} -> list of values, one a slew
proc measure_view_checks {clock_name slews} {
  set clock [get_clocks $clock_name]
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni $sources} { lappend inputs $port }
  }
  foreach port $inputs {
    set_input_delay 0 -clock $clock $port
  }
  set values [dict create]
  foreach slew $slews {
    set_input_transition $slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      dict for {check value} [port_checks $port] { dict lappend values [list $name $check] $value }
    }
  }
  return $values
}

# The model's setup_rising and hold_rising values of each input become a
# table over the input's transition. An input whose model has a check that
# was not timed here, or the reverse, stops the stage.
proc patch_view_checks {lib_file values slews} {
  set template rfp_check_slew
  set index [join [lmap slew $slews { format %.1f $slew }] ", "]
  set lines [split [exec cat $lib_file] \n]
  set result {}
  set pin ""
  set check ""
  set patched 0
  set pending ""
  set done [dict create]
  foreach line $lines {
    if {[regexp {^\s*time_unit\s*:\s*"1ps"} $line]} {
      lappend result $line
      lappend result "  lu_table_template($template) {"
      lappend result "    variable_1 : constrained_pin_transition;"
      lappend result "    index_1(\"$index\");"
      lappend result "  }"
      set have_unit 1
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {timing_type : } $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent transition]} {
      set key [list $pin $check.$transition]
      if {![dict exists $values $key]} {
        error "view checks: $pin has a $check check in $lib_file that no path times"
      }
      set row [dict get $values $key]
      if {[llength $row] != [llength $slews]} {
        error "view checks: $pin $check $transition timed at [llength $row] of [llength $slews] slews"
      }
      lappend result "$indent${transition}_constraint($template) \{"
      lappend result "$indent  index_1(\"$index\");"
      set pending "$indent  values(\"[join [lmap value $row { format %.5f $value }] {, }]\");"
      dict set done $key 1
      incr patched
      continue
    } elseif {$pending ne "" && [regexp {^\s*values\(} $line]} {
      lappend result $pending
      set pending ""
      continue
    }
    lappend result $line
  }
  if {![info exists have_unit]} { error "view checks: no time_unit of 1ps in $lib_file" }
  foreach key [dict keys $values] {
    if {![dict exists $done $key]} { error "view checks: [join $key { }] is timed but $lib_file has no such check" }
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $result \n]
  close $handle
  return $patched
}
