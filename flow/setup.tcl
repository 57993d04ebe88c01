# Views, corners and constraints shared by every OpenROAD stage

set level $::env(LEVEL)
set out $::env(OUT)
source flow/libs.tcl
source flow/settings/$level.tcl
set_thread_count 8

# The slice is a black box at the top, timed by its own model per corner.
set block_lefs {}
foreach corner {SS FF TT} {
  set block_libs($corner) {}
  if {$level eq "rfp"} {
    set block_libs($corner) [list build/rfp_slice/rfp_slice_$corner.lib]
  }
}
if {$level eq "rfp"} {
  set block_lefs [list build/rfp_slice/rfp_slice.lef]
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
  global layer_rc_file
  if {[info exists layer_rc_file]} { source $layer_rc_file }
  set_wire_rc -clock -layer $clock_wire_layer

  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# The functional constraints hold scan_en at 0, so the stages that repair hold
# free it: its paths to the SE pins and clock-gate test enables, which the
# shift constraints time, then get the same hold repair as the rest. At the
# top it enables chain 8 too, so it also arrives on apb_pclk, and each
# clock's arrival is timed only to that clock's own registers, as in shift.
proc free_scan_enable {} {
  set port [get_ports scan_en]
  unset_case_analysis $port

  # Its setup is timed in shift, where the tester's 4 ns leaves its buffer
  # chain 6 ns of the 10 ns period, so the functional 100 ps does not apply.
  set_false_path -setup -from $port
  if {[sta::find_clock apb_pclk] eq "NULL"} return
  set apb [at_mean_arrival apb_pclk]
  set_input_delay {*}$apb -max 100 -add_delay $port
  set_input_delay {*}$apb -min 0 -add_delay $port
  set_false_path -from [get_clocks clk] -through $port -to [get_clocks apb_pclk]
  set_false_path -from [get_clocks apb_pclk] -through $port -to [get_clocks clk]
}

# check_setup with all of its checks. Two findings are expected and taken by
# name only: the asynchronous inputs of the settings, bounded by set_max_delay
# and so without an input delay, and the scan outputs, which have no arc
# until the chains are stitched. Anything else stops the stage.
proc check_constraints {} {
  global async_inputs
  sta::redirect_string_begin
  set failed [catch {check_setup -verbose} problem]
  set report [sta::redirect_string_end]
  puts $report
  if {$failed} { error "check_setup: $problem" }

  set allowed(input) $async_inputs
  set allowed(endpoint) {}
  if {![chains_stitched]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend allowed(endpoint) [$bterm getName] }
    }
  }
  set kind ""
  set problems 0
  foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $line]} {
      set kind input
    } elseif {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
      set kind endpoint
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne "" && $name in $allowed($kind)} {
      puts "check_setup: $name accepted ($kind)"
    } else {
      puts "check_setup: not accepted: $line"
      set kind ""
      incr problems
    }
  }
  if {$problems > 0} { error "check_setup found $problems problems" }
}

# The chains count as stitched once any scan input is driven by something
# other than a tie cell.
proc chains_stitched {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    if {[llength [$net getBTerms]] > 0} { return 1 }
  }
  return 0
}
