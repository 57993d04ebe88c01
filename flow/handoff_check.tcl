# Read-back of one corner's hand-off views: the late and early Liberty of a
# level, read as sta's max and min libraries under a wrapper that ties every
# port straight to the cell, timed against the layout's measurements

source flow/handoff_common.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS)
set netlist $::env(NETLIST)
# Values are written to 5 decimals, so a grid point must come back exact.
set tolerance 0.01

# wrapper
set header [lindex [split [read_text $netlist] ";"] 0]
if {![regexp "^module $level \\(" [string trim $header]]} { error "handoff check: $netlist does not start with module $level" }
set declarations {}
set names {}
foreach line [split [read_text $netlist] \n] {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [string trim $line]
    lappend names $name
  } elseif {[llength $names] > 0 && [regexp {^\s*wire\s} $line]} {
    break
  }
}
if {[llength $names] == 0} { error "handoff check: no port declarations in $netlist" }
set wrapper $views/model/${level}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${level}_wrapper ([join $names {, }]);"
foreach declaration $declarations { puts $handle "  $declaration" }
puts $handle "  $level u_$level ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $handle "endmodule"
close $handle

read_liberty -max $views/${level}_$corner.lib
read_liberty -min $views/${level}_${corner}_early.lib
read_verilog $wrapper
link_design ${level}_wrapper

# measurements
set outputs {}
set inputs {}
set trees {}
foreach line [split [read_text $views/${level}_${corner}_ports.tsv] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line kind name clock edge point figure value
  if {$kind eq "out"} {
    lappend outputs [list $name $clock $edge $point $figure $value]
  } elseif {$kind eq "in"} {
    lappend inputs [list $name $clock $point $figure $value]
  } elseif {$kind eq "tree"} {
    lappend trees [list $name $figure $value]
  } else {
    error "handoff check: line not understood: $line"
  }
}
if {[llength $outputs] == 0 || [llength $inputs] == 0} { error "handoff check: no measurements" }

# Periods play no part in an arrival or a check value.
foreach clock [lsort -unique [concat [lmap entry $outputs { lindex $entry 1 }] [lmap entry $inputs { lindex $entry 1 }]]] {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]

# Deviation kept per figure and kind of point: on the table's grid or off it.
set worst [dict create]
proc note {figure point_kind deviation} {
  global worst
  set key $figure,$point_kind
  if {![dict exists $worst $key] || $deviation > [dict get $worst $key]} { dict set worst $key $deviation }
}

# outputs
set grid_loads {}
regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} [read_text $views/${level}_$corner.lib] -> row
set grid_loads [lmap value [split $row ,] { expr {double([string trim $value])} }]
foreach load [lsort -unique -real [lmap entry $outputs { lindex $entry 3 }]] {
  set_load $load [all_outputs]
  update_arrivals
  set kind [expr {[lsearch -exact -real $grid_loads $load] >= 0 ? "grid" : "off grid"}]
  foreach entry $outputs {
    lassign $entry name clock edge point figure value
    if {$point != $load} continue
    set pin [sta::get_port_pin [get_ports $name]]
    lassign [split $figure .] quantity side transition
    if {$quantity eq "arrival"} {
      set read_back [edge_arrival $pin $clock $edge $transition $side]
      if {$read_back eq ""} { error "handoff check: no $side $transition arrival at $name" }
    } else {
      set read_back [get_property $pin slew_${side}_$transition]
    }
    note "$quantity $side" $kind [expr {abs($read_back - $value)}]
  }
}

# inputs
foreach name [lsort -unique [lmap entry $inputs { lindex $entry 0 }]] {
  set clock [lindex [lsearch -exact -inline -index 0 $inputs $name] 1]
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
}
foreach slew [lsort -unique -real [lmap entry $inputs { lindex $entry 2 }]] {
  set_input_transition $slew [get_ports [lsort -unique [lmap entry $inputs { lindex $entry 0 }]]]
  foreach entry $inputs {
    lassign $entry name clock point figure value
    if {$point != $slew} continue
    lassign [split $figure .] check transition
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set margin ""
    foreach end [find_timing_paths -${transition}_from [get_ports $name] -path_delay $delay -endpoint_path_count 1] {
      if {[$end is_check]} { set margin [expr {[$end margin] * 1e12}] }
    }
    if {$margin eq ""} { error "handoff check: no $check check from $name ($transition) in the views" }
    note $check grid [expr {abs($margin - $value)}]
  }
}

# The clock-tree arcs only act with an ideal clock, so they are compared as
# written in both files.
if {[llength $trees] == 0} { error "handoff check: no clock-tree measurements" }
foreach lib_file [list $views/${level}_$corner.lib $views/${level}_${corner}_early.lib] {
  set written [clock_tree_values $lib_file]
  foreach entry $trees {
    lassign $entry name figure value
    if {![dict exists $written [list $name $figure]]} { error "handoff check: $lib_file has no $figure clock-tree arc on $name" }
    note "clock tree" grid [expr {abs([dict get $written [list $name $figure]] - $value)}]
  }
}

# verdict
set report [open $views/${level}_${corner}_check.rpt w]
puts $report "$level at $corner: ${level}_$corner.lib (max) and ${level}_${corner}_early.lib (min) read back in sta"
puts $report "[llength $outputs] output figures, [llength $inputs] input check values and [llength $trees] clock-tree values from ${level}_${corner}_ports.tsv"
set failed 0
foreach key [lsort [dict keys $worst]] {
  lassign [split $key ,] figure kind
  set deviation [dict get $worst $key]
  set verdict ""
  if {$kind eq "grid" && $deviation > $tolerance} { set verdict " over $tolerance ps"; incr failed }
  puts $report [format "%-12s %-9s largest deviation %.3f ps%s" $figure $kind $deviation $verdict]
}
puts $report [expr {$failed ? "FAIL: $failed figures differ from the layout on the grid" : "PASS: every grid point reads back within $tolerance ps"}]
close $report
puts [read_text $views/${level}_${corner}_check.rpt]
if {$failed} { exit 1 }
