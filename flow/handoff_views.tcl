# Hand-off timing views of one level at one corner, from its routed database
#
# write_timing_model leaves out the OCV derates and gives each output a single
# clock-to-output arc, so the next level's hold check reads the latest
# arrival. Here the model is kept for its structure, and its values are
# replaced by the routed layout's own timing: the latest arrival of each
# output in LEVEL_CORNER.lib, the earliest in LEVEL_CORNER_early.lib (read
# with -min), and the inputs' setup and hold tables in both.

source flow/setup.tcl
source flow/view_checks.tcl
source flow/handoff_common.tcl
set_thread_count 4
set corner $::env(CORNER)
set views $::env(VIEWS)
set model $views/model/${level}_$corner.lib
file mkdir $views/model

# The top is timed by the slice views that its own flow read.
if {$level eq "rfp"} {
  set block_libs($corner) [list $::env(BLOCK_VIEWS)/rfp_slice_$corner.lib]
}
read_timing_views [list $corner]
read_db $out/final.odb

# write_timing_model counts a port's driving cell into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $out/final.spef

# The model is written in a session of its own. write_timing_model leaves
# the session's output loads changed: after it, an output on a small load
# read up to 5 ps early in the slice, against a fresh session.
if {$::env(STEP) eq "model"} {
  write_timing_model -library_name ${level}_$corner -cell_name $level $model
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
  }
  exit
}
if {![file isfile $model]} { error "handoff views: no model $model" }

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# model arcs and checks
# arcs: list of {pin related_pin timing_type}; tables: {pin table} -> values;
# checks, the model's scalar setup and hold values: {pin setup|hold.rise|fall} -> ps
proc read_model {lib_file} {
  set arcs {}
  set tables [dict create]
  set checks [dict create]
  set pin ""
  set related ""
  set type ""
  set table ""
  set check ""
  set key ""
  foreach line [split [read_text $lib_file] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
      set check ""
      continue
    }

    # arcs and their tables
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      lappend arcs [list $pin $related $type]
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> row]} {
      if {$type in {rising_edge falling_edge}} {
        dict set tables [list $pin $table] [lmap value [split $row ,] { string trim $value }]
      }
      set table ""
    }

    # scalar checks
    if {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {timing_type : } $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> transition]} {
      set key [list $pin $check.$transition]
    } elseif {$key ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
      dict set checks $key [string trim $value]
      set key ""
    }
  }
  return [list $arcs $tables $checks]
}

proc load_index {lib_file} {
  if {![regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} [read_text $lib_file] -> row]} {
    error "handoff views: no load template in $lib_file"
  }
  return [lmap value [split $row ,] { string trim $value }]
}

proc port_group {name} {
  return [lindex [split $name _] 0]
}

# output arrivals
# outputs: list of {pin clock edge}; result: {pin load} -> dict of figures
proc measure_outputs {outputs loads} {
  set result [dict create]
  foreach load $loads {
    set_load $load [all_outputs]
    update_arrivals
    foreach output $outputs {
      lassign $output name clock edge
      set pin [sta::get_port_pin [get_ports $name]]
      set figures [dict create]
      foreach transition {rise fall} {
        foreach side {max min} {
          set time [edge_arrival $pin $clock $edge $transition $side]
          if {$time eq ""} { error "handoff views: no $side $transition arrival at $name from $clock $edge" }
          dict set figures arrival.$side.$transition $time
          dict set figures slew.$side.$transition [get_property $pin slew_${side}_$transition]
        }
      }
      dict set result [list $name $load] $figures
    }
  }
  return $result
}

# clock insertion
# Earliest and latest arrival of each clock edge at the clock pins of the
# level's own registers, blocks and SRAMs left out as the model leaves them:
# {pin min|max.rise|fall} -> ps
proc measure_clock_tree {clock_pins} {
  update_arrivals
  set result [dict create]
  foreach clock_pin $clock_pins {
    set clock_name ""
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq $clock_pin} { set clock_name [get_name $clock] }
      }
    }
    if {$clock_name eq ""} { error "handoff views: no clock is defined on $clock_pin" }
    set clock [sta::find_clock $clock_name]
    foreach pin [all_registers -clock_pins] {
      set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
      if {$master ne "NULL" && [$master isBlock]} continue
      set vertex [lindex [$pin vertices] 0]
      foreach side {min max} {
        foreach transition {rise fall} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark]} continue
            if {$name ne $clock_name} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {([$path arrival] - [$clock time $edge]) * 1e12}]
            set key [list $clock_pin $side.$edge]
            if {![dict exists $result $key] || ($side eq "max" && $time > [dict get $result $key]) ||
                ($side eq "min" && $time < [dict get $result $key])} {
              dict set result $key $time
            }
          }
          $paths finish
        }
      }
    }
    foreach key {min.rise min.fall max.rise max.fall} {
      if {![dict exists $result [list $clock_pin $key]]} { error "handoff views: no $key clock arrival from $clock_pin" }
    }
  }
  return $result
}

# input checks
# As measure_view_checks, with each input launched from the clock that its
# model arcs name; values: {pin setup|hold.rise|fall} -> list, one a slew
proc measure_inputs {inputs slews} {
  foreach input $inputs {
    lassign $input name clock
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
  }
  set values [dict create]
  foreach slew $slews {
    set_input_transition $slew [get_ports [lmap input $inputs { lindex $input 0 }]]
    update_arrivals
    foreach input $inputs {
      set name [lindex $input 0]
      dict for {check value} [port_checks [get_ports $name]] { dict lappend values [list $name $check] $value }
    }
  }
  return $values
}

# Linear lookup in a one-dimensional table, as sta reads it, extrapolated
# past the ends.
proc table_lookup {index row x} {
  set last [expr {[llength $index] - 2}]
  set i 0
  while {$i < $last && $x > [lindex $index [expr {$i + 1}]]} { incr i }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $row $i]
  set y1 [lindex $row [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# output arcs
# Every clock-to-output table of the model takes the measured row at the
# template's loads; side max gives the late view, min the early one.
#
# sta adds an output pin's own capacitance to the load that it drives, so a
# table measured at the port's external load would read heavier by it (0.7 ps
# at 92 fF on the top's outputs). Output pins therefore get no capacitance.
proc patch_output_arcs {lib_file out_file library_name arrivals insertion loads side} {
  set result {}
  set pin ""
  set direction ""
  set type ""
  set table ""
  set tree ""
  set patched 0
  foreach line [split [read_text $lib_file] \n] {
    if {[regexp {^library\s*\(} $line]} {
      lappend result "library ($library_name) \{"
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {$pin ne "" && $direction eq "output" && [regexp {^(\s*)capacitance : } $line -> indent]} {
      lappend result "${indent}capacitance : 0.0000;"
      continue
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {$type in {min_clock_tree_path max_clock_tree_path} && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
      set tree [list $pin [string range $type 0 2].$edge]
    } elseif {$tree ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      if {![dict exists $insertion $tree]} { error "handoff views: no clock arrival for [join $tree { }]" }
      lappend result "${indent}values(\"[format %.5f [dict get $insertion $tree]]\");"
      set tree ""
      incr patched
      continue
    } elseif {$type in {rising_edge falling_edge} &&
              [regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\((\w+)\)} $line -> first second template]} {
      if {$template ne "template_1"} { error "handoff views: $pin has a $first table on $template" }
      if {$first eq "cell"} {
        set table arrival.$side.$second
      } else {
        set table slew.$side.$first
      }
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set row {}
      foreach load $loads {
        if {![dict exists $arrivals [list $pin $load]]} { error "handoff views: $pin was not timed at $load fF" }
        lappend row [format %.5f [dict get $arrivals [list $pin $load] $table]]
      }
      lappend result "${indent}values(\"[join $row ,]\");"
      set table ""
      incr patched
      continue
    }
    lappend result $line
  }
  write_text $out_file [join $result \n]
  return $patched
}

lassign [read_model $model] arcs model_tables model_checks
set loads [load_index $model]
set sdc_load 5.0

set outputs {}
set inputs {}
foreach arc $arcs {
  lassign $arc pin related type
  switch $type {
    rising_edge { lappend outputs [list $pin $related rise] }
    falling_edge { lappend outputs [list $pin $related fall] }
    setup_rising - hold_rising {
      if {[lsearch -exact -index 0 $inputs $pin] < 0} { lappend inputs [list $pin $related] }
    }
    min_clock_tree_path - max_clock_tree_path {}
    default { error "handoff views: $pin has a $type arc, which this script does not measure" }
  }
}
foreach output $outputs {
  if {[llength [lsearch -all -exact -index 0 $outputs [lindex $output 0]]] > 1} {
    error "handoff views: [lindex $output 0] has more than one clock-to-output arc"
  }
}
puts "handoff views: $level at $corner, [llength $outputs] outputs and [llength $inputs] inputs with arcs"

# as the layout times them
set arrivals [measure_outputs $outputs [concat $loads $sdc_load]]
set clock_pins [lsort -unique [lmap arc [lsearch -all -inline -glob -index 2 $arcs *_clock_tree_path] { lindex $arc 0 }]]
set insertion [measure_clock_tree $clock_pins]

# The asynchronous inputs are bounded by set_max_delay alone, which hides
# their recovery check from the path search, so that bound is lifted here.
if {[llength $async_inputs] > 0} {
  unset_path_exceptions -setup -from [get_ports $async_inputs]
}
set check_slews {0 160 320}
set checks [measure_inputs $inputs $check_slews]
# A check that the model leaves out, such as the removal of an asynchronous
# input under its false path, is timed here but not written.
set extra 0
dict for {key row} $checks {
  if {![dict exists $model_checks $key]} { dict unset checks $key; incr extra }
}

# views
set late $views/${level}_$corner.lib
set early $views/${level}_${corner}_early.lib
set work $views/model/${level}_${corner}_checks.lib
file copy -force $model $work
set patched_checks [patch_view_checks $work $checks $check_slews]
set patched_late [patch_output_arcs $work $late ${level}_$corner $arrivals $insertion $loads max]
set patched_early [patch_output_arcs $work $early ${level}_${corner}_early $arrivals $insertion $loads min]
file delete $work
puts "handoff views: $patched_checks check tables ($extra timed checks not in the model), $patched_late late and $patched_early early output and clock tables"

# measurements for the read-back check
set record [open $views/${level}_${corner}_ports.tsv w]
puts $record "# kind port clock edge load_ff_or_slew_ps figure value"
foreach output $outputs {
  lassign $output name clock edge
  foreach load [concat $loads $sdc_load] {
    dict for {figure value} [dict get $arrivals [list $name $load]] {
      puts $record [format "out %s %s %s %s %s %.5f" $name $clock $edge $load $figure $value]
    }
  }
}
dict for {key value} $insertion {
  lassign $key name figure
  puts $record [format "tree %s %s - - %s %.5f" $name $name $figure $value]
}
foreach input $inputs {
  lassign $input name clock
  foreach check {setup hold} {
    foreach transition {rise fall} {
      if {![dict exists $checks [list $name $check.$transition]]} continue
      foreach slew $check_slews value [dict get $checks [list $name $check.$transition]] {
        puts $record [format "in %s %s rise %s %s.%s %.5f" $name $clock $slew $check $transition $value]
      }
    }
  }
}
close $record

# Difference of the model from the layout, per port group, at the SDC's
# load and no input slew (ps): the model's value less the measured one.
proc spread {values} {
  if {[llength $values] == 0} { return "-" }
  set values [lsort -real $values]
  return [format "%+.1f to %+.1f" [lindex $values 0] [lindex $values end]]
}
set groups [dict create]
foreach output $outputs {
  lassign $output name clock edge
  set group [port_group $name]
  set measured [dict get $arrivals [list $name $sdc_load]]
  foreach transition {rise fall} {
    set modelled [table_lookup $loads [dict get $model_tables [list $name cell_$transition]] $sdc_load]
    set latest [dict get $measured arrival.max.$transition]
    set earliest [dict get $measured arrival.min.$transition]
    dict lappend groups $group,late [expr {$modelled - $latest}]
    dict lappend groups $group,early [expr {$modelled - $earliest}]
    dict lappend groups $group,window [expr {$latest - $earliest}]
  }
  dict incr groups $group,outputs
}
dict for {key value} $model_checks {
  lassign $key name check
  if {![dict exists $checks $key]} continue
  set group [port_group $name]
  dict lappend groups $group,[lindex [split $check .] 0] [expr {$value - [lindex [dict get $checks $key] 0]}]
  dict set groups $group,inputs,$name 1
}
set report [open $views/${level}_${corner}_arcs.rpt w]
puts $report "$level at $corner: write_timing_model against the routed layout, model less measured (ps)"
puts $report "outputs at $sdc_load fF, inputs at 0 ps input slew; window is the latest less the earliest arrival"
puts $report [format "%-6s %7s %6s  %-16s %-16s %-16s %-16s %-16s" group outputs inputs "late arc" "early arc" window setup hold]
set names [lsort -unique [lmap key [dict keys $groups] { lindex [split $key ,] 0 }]]
foreach group $names {
  set column {}
  foreach field {late early window setup hold} {
    lappend column [spread [expr {[dict exists $groups $group,$field] ? [dict get $groups $group,$field] : {}}]]
  }
  set input_count [llength [dict keys $groups $group,inputs,*]]
  set output_count [expr {[dict exists $groups $group,outputs] ? [dict get $groups $group,outputs] : 0}]
  puts $report [format "%-6s %7d %6d  %-16s %-16s %-16s %-16s %-16s" $group $output_count $input_count {*}$column]
}

# The model should be the layout without derates, so with them taken off the
# same measurements are compared with its tables, and the largest residual
# is recorded.
unset_timing_derate
set bare [measure_outputs $outputs $loads]
set residual 0.0
foreach output $outputs {
  set name [lindex $output 0]
  foreach transition {rise fall} {
    foreach load $loads value [dict get $model_tables [list $name cell_$transition]] {
      set residual [expr {max($residual, abs($value - [dict get $bare [list $name $load] arrival.max.$transition]))}]
    }
  }
}
set bare_checks [measure_inputs $inputs {0}]
set check_residual 0.0
dict for {key value} $model_checks {
  if {![dict exists $bare_checks $key]} continue
  set check_residual [expr {max($check_residual, abs($value - [lindex [dict get $bare_checks $key] 0]))}]
}

# clock-tree arcs, the model's and the layout's
set model_tree [clock_tree_values $model]
dict for {key value} $model_tree {
  lassign $key clock_pin figure
  puts $report [format "%s %s clock tree: model %.1f ps, layout %.1f ps" $clock_pin $figure $value [dict get $insertion $key]]
}
set bare_tree [measure_clock_tree $clock_pins]
set tree_residual 0.0
dict for {key value} $model_tree {
  set tree_residual [expr {max($tree_residual, abs($value - [dict get $bare_tree $key]))}]
}
puts $report [format "model against the layout without derates: outputs within %.2f ps, checks within %.2f ps, clock tree within %.2f ps" \
  $residual $check_residual $tree_residual]
close $report
puts [read_text $views/${level}_${corner}_arcs.rpt]

