# Procedures common to the measurement scripts, in openroad and sta alike

# Each script sets check_name before it sources this file.
if {![info exists check_name]} { set check_name check }

# A check that cannot run stops here with one line and exit status 2,
# so it never reads as a pass.
proc check_error {message} {
  puts "FAIL $::check_name: $message"
  exit 2
}

proc require_file {path} {
  if {$path eq "" || ![file isfile $path]} { check_error "missing file '$path'" }
  return $path
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { check_error "environment variable $name is not set" }
  return $::env($name)
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

# misses and verdict
set misses {}

proc miss {message} {
  lappend ::misses $message
  puts "MISS $message"
}

proc finish {target} {
  if {[llength $::misses] > 0} {
    puts "FAIL $::check_name: missed $target ([llength $::misses] MISS lines above)"
    exit 1
  }
  puts "PASS $::check_name: $target"
  exit 0
}

# The flow's settings are read in a child interpreter, so they cannot
# overwrite this script's variables.
proc read_settings {level} {
  set path [require_file flow/settings/$level.tcl]
  set settings [interp create]
  if {[catch {$settings eval [list source $path]} problem]} {
    check_error "cannot read $path: $problem"
  }
  return $settings
}

proc setting {settings name} {
  if {![$settings eval [list info exists $name]]} { check_error "flow/settings has no '$name'" }
  return [$settings eval [list set $name]]
}

# One value from a TOML table, read line by line: a section header, a
# comment, a blank line and a key = value line are known, anything else
# stops the check.
proc toml_value {path table key} {
  set in_table 0
  set found ""
  set handle [open [require_file $path]]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    if {[regexp {^\[\[?([A-Za-z0-9_.]+)\]\]?$} $text -> name]} {
      set in_table [expr {$name eq $table}]
      continue
    }
    if {![regexp {^([A-Za-z0-9_."-]+)\s*=\s*(.+)$} $text -> name value]} {
      # continuation of a multi-line array or table value
      if {[regexp {^[\]\}\[\{"0-9A-Za-z_.,\s-]+$} $text]} continue
      close $handle
      check_error "$path line $number not understood: $text"
    }
    if {$in_table && $name eq $key} { set found [string trim $value {" }] }
  }
  close $handle
  if {$found eq ""} { check_error "$path has no $key in \[$table\]" }
  return $found
}

# Liberty views of the kit at one or more corners, as the flow reads them
proc read_cell_views {corners} {
  global platform macro_libs
  uplevel #0 {source flow/libs.tcl}
  if {![file isdirectory $platform]} { check_error "no ASAP7 platform at $platform" }
  if {[info commands suppress_message] ne ""} { source $platform/liberty_suppressions.tcl }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner $corner [require_file $lib]
    }
  }
}

# Parasitics of one level at one corner: PREFIX_CORNER.spef, or PREFIX.spef
# for every corner.
proc spef_file {prefix corner} {
  if {[file isfile ${prefix}_$corner.spef]} { return ${prefix}_$corner.spef }
  if {[file isfile $prefix.spef]} { return $prefix.spef }
  check_error "missing parasitics ${prefix}_$corner.spef (or $prefix.spef)"
}

# Physical-only cells carry no logic and are left out of cell counts and
# utilization.
proc physical_only {master_name} {
  return [regexp {^(TAPCELL|FILLER|FILLERxp|DECAP)} $master_name]
}

# A level's netlist with parasitics in sta, at one corner. At the top the
# slices' own netlist is linked under each copy and their parasitics are
# read with -path, so the timing runs flat through the hierarchy.
proc load_level {level corner} {
  set slice_netlist [require_file [env_or SLICE_NETLIST build/rfp_slice/final.v]]
  set slice_spef [spef_file [env_or SLICE_PARASITICS build/rfp_slice/final] $corner]
  if {$level eq "rfp"} {
    set top_netlist [require_file [env_or TOP_NETLIST build/rfp/final.v]]
    set top_spef [spef_file [env_or TOP_PARASITICS build/rfp/final] $corner]
  }

  read_cell_views [list $corner]
  read_verilog $slice_netlist
  if {$level eq "rfp"} { read_verilog $top_netlist }
  if {![link_design $level]} { check_error "cannot link $level" }
  puts "netlists: $slice_netlist[expr {$level eq "rfp" ? ", $top_netlist" : ""}]"

  # One corner is loaded a session, because sta keeps one set of
  # parasitics a corner and a second file read with -corner replaces the first.
  if {$level eq "rfp_slice"} {
    read_spef $slice_spef
    puts "parasitics: $slice_spef"
    return {}
  }
  set copies {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "rfp_slice"} { lappend copies [get_full_name $cell] }
  }
  if {[llength $copies] != 4} { check_error "[llength $copies] copies of rfp_slice in $top_netlist, not 4" }
  set copies [lsort $copies]
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $slice_spef
  }
  puts "parasitics: $top_spef, and $slice_spef under $copies"
  return $copies
}

# Every driver with loads must have parasitics. Dummy loads and unused
# inputs drive nothing and have none, which is left alone.
proc require_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set missing 0
  set seen_total 0
  foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line]} { set section unannotated; set seen_total 1; continue }
    if {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line]} { set section partial; continue }
    if {![regexp {^ (\S+)$} $line -> name] || $section eq ""} { check_error "parasitic annotation line not understood: $line" }
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      check_error "parasitic annotation names '$name', which is not in the design"
    }
    # an unconnected pin gives no net, or the name NULL
    if {$net eq "" || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      incr missing
      if {$missing <= 5} { puts "parasitics: none for $section driver $name" }
    }
  }
  if {!$seen_total} { check_error "parasitic annotation report has no summary" }
  if {$missing > 0} { check_error "$missing drivers with loads have no parasitics" }
}

# With no MODE and CORNER given, the script runs again in a fresh sta for
# each pair of them, because one session holds one corner and one set of
# constraints, and then gives the verdict.
proc run_each {pairs target} {
  if {[info exists ::env(MODE)] && [info exists ::env(CORNER)]} return
  set failed {}
  foreach pair $pairs {
    lassign $pair ::env(MODE) ::env(CORNER)
    if {[catch {exec [info nameofexecutable] -no_init -exit -threads 4 [info script] >@ stdout 2>@ stderr}]} {
      lappend failed "[join $pair { at }]"
    }
  }
  if {[llength $failed] > 0} {
    puts "FAIL $::check_name: failed in [join $failed {, }]"
    exit 1
  }
  puts "PASS $::check_name: $target"
  exit 0
}

# The smallest clock-path slew limit that an SDC sets, or nothing.
proc clock_path_slew_limit {sdc} {
  set handle [open [require_file $sdc]]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  set limit ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string index $line 0] eq "#" || ![string match set_max_transition* $line] || ![string match *-clock_path* $line]} continue
    set value ""
    foreach word [lrange $line 1 end] {
      if {[string is double -strict $word]} { set value $word; break }
    }
    if {$value eq ""} { check_error "$sdc: clock-path slew limit not understood: $line" }
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
  }
  return $limit
}

# Constraints read in full: a warning, such as a name that matches nothing,
# stops the check.
proc read_constraints_strictly {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} problem]
  set messages [sta::redirect_string_end]
  if {$failed} { check_error "reading $sdc: $problem" }
  foreach line [split $messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} { check_error "$sdc: $line" }
  }
}
