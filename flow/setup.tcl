# Views, corners and constraints shared by every OpenROAD stage

set level $::env(LEVEL)
set out $::env(OUT)
source flow/libs.tcl
source flow/settings/$level.tcl
set_thread_count 4

# The slice is a black box at the top, timed by its own model per corner.
set block_lefs {}
set block_libs(SS) {}
set block_libs(FF) {}
if {$level eq "rfp"} {
  set block_lefs [list build/rfp_slice/rfp_slice.lef]
  set block_libs(SS) [list build/rfp_slice/rfp_slice_SS.lib]
  set block_libs(FF) [list build/rfp_slice/rfp_slice_FF.lib]
}

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
}

proc read_timing_views {{corners {SS FF}}} {
  global platform macro_libs block_libs
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $macro_libs $block_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

# An SDC name that matches nothing only warns in OpenSTA, so the stage
# stops on any warning given while the constraints are read.
proc read_constraints {sdc} {
  global platform dont_use_cells clock_wire_layer
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} problem]
  set messages [sta::redirect_string_end]
  puts $messages
  if {$failed} { error "reading $sdc: $problem" }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $messages]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings while reading $sdc"
  }

  # wires, with the clock on M5 rather than the platform's average
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer

  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  set failed [catch {check_setup -verbose} problem]
  set problems [sta::redirect_string_end]
  puts $problems
  if {$failed} { error "check_setup: $problem" }
  if {[string trim $problems] ne ""} {
    error "check_setup found problems"
  }
}
