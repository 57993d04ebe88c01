# Liberty reading and arrival procs of the hand-off views and their read-back

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Every update recomputes all delays, since a change of derates alone is not
# always carried through incrementally.
proc update_arrivals {} {
  sta::delays_invalid
  sta::redirect_string_begin
  report_wns
  sta::redirect_string_end
}

# Arrival (ps) from the clock's own edge at a port, over the paths launched
# by that edge: the latest for max, the earliest for min.
proc edge_arrival {pin clock_name edge transition side} {
  set clock [sta::find_clock $clock_name]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name source]} continue
    if {$name ne $clock_name || $source ne $mark} continue
    set time [expr {([$path arrival] - [$clock time $edge]) * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Clock-tree arcs as a Liberty file writes them: {pin min|max.rise|fall} -> ps
proc clock_tree_values {lib_file} {
  set values [dict create]
  set clock_pin ""
  set type ""
  foreach line [split [read_text $lib_file] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set clock_pin "" }
    if {[regexp {^\s*clock : true;} $line]} { set clock_pin $name }
    if {$clock_pin eq ""} continue
    if {[regexp {timing_type : (\w+_clock_tree_path);} $line -> type]} { set edges {rise fall} }
    if {$type ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
      dict set values [list $clock_pin [string range $type 0 2].[lindex $edges 0]] $value
      set edges [lrange $edges 1 end]
      if {[llength $edges] == 0} { set type "" }
    }
  }
  return $values
}
