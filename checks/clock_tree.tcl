# Usage: LEVEL=rfp_slice|rfp [SDC=constraints/LEVEL_func.sdc SHIFT_SDC=constraints/LEVEL_shift.sdc REPORT_DIR=build/checks] [SLICE_NETLIST=build/rfp_slice/final.v SLICE_PARASITICS=build/rfp_slice/final TOP_NETLIST=build/rfp/final.v TOP_PARASITICS=build/rfp/final] sta -no_init -exit -threads 4 checks/clock_tree.tcl

set check_name clock_tree
source checks/common.tcl

# the specification's clock targets, in ps
set insertion_limit 595.0
set skew_limit 100.0
set clock_name clk

set level [require_env LEVEL]
if {$level ni {rfp_slice rfp}} { check_error "LEVEL is '$level', not rfp_slice or rfp" }

# Insertion and skew are judged in func. Shift is run only where its SDC
# limits clock-path slew.
set pairs {{func SS} {func FF}}
if {[clock_path_slew_limit [env_or SHIFT_SDC constraints/${level}_shift.sdc]] ne ""} {
  lappend pairs {shift SS} {shift FF}
}
run_each $pairs "insertion at most $insertion_limit ps and skew at most $skew_limit ps on $clock_name of $level"

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode eq "func"} {
  set sdc [require_file [env_or SDC constraints/${level}_func.sdc]]
} else {
  set sdc [require_file [env_or SHIFT_SDC constraints/${level}_shift.sdc]]
}

set copies [load_level $level $corner]
require_annotation
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[sta::find_clock $clock_name] eq "NULL"} { check_error "$sdc defines no clock $clock_name" }

# The tree's own skew and insertion are taken without the OCV derates, which
# the timing checks apply on top of them.
unset_timing_derate

# A slack query makes sta search every arrival.
sta::redirect_string_begin
report_wns
sta::redirect_string_end

# Latency of the rising source edge at one register clock pin, or nothing.
# A path tag reads: index, scene, transition, clock, source edge, (clock prop).
proc pin_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[llength $tag] < 7 || [lrange $tag 5 6] ni {{(clock prop)} {(clock ideal)}}} {
        $paths finish
        check_error "path tag at [get_full_name $pin] not understood: $tag"
      }
      lassign $tag index scene edge name source
      if {[lindex $tag 6] eq "ideal)"} {
        $paths finish
        check_error "clock $name is ideal at [get_full_name $pin]"
      }
      if {$name ne [get_name $clock] || $source ne "^"} continue
      set latency [expr {[$path arrival] - [$clock time rise]}]
      if {$found eq "" || $latency > $found} { set found $latency }
    }
    $paths finish
  }
  return $found
}

# register clock pins
set clock [sta::find_clock $clock_name]
set latencies {}
set other_clock 0
set unclocked 0
set in_copies 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  # Clock gates pass the clock on and are not sinks of the tree.
  if {[string match ICG* $cell]} continue
  set latency [pin_latency $pin $clock]
  if {$latency eq ""} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set any [$paths has_next]
    $paths finish
    if {$any} { incr other_clock; continue }
    incr unclocked
    if {$unclocked <= 10} { miss "register pin [get_full_name $pin] has no clock" }
    continue
  }
  lappend latencies [list $latency [get_full_name $pin] [string match fake* $cell]]
  foreach copy $copies {
    if {[string match $copy/* [get_full_name $pin]]} { incr in_copies; break }
  }
}
if {[llength $latencies] == 0} { check_error "no register is clocked by $clock_name" }
puts "registers: [llength $latencies] on $clock_name ($in_copies inside the slices), $other_clock on other clocks"
if {$level eq "rfp" && $in_copies == 0} { check_error "no slice register was reached, so the timing is not flat" }

if {$mode eq "func"} {
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set insertion [expr {1e12 * $latest}]
  set skew [expr {1e12 * ($latest - $earliest)}]
  puts [format "%s %s: earliest %.1f ps at %s" $corner $mode [expr {1e12 * $earliest}] $earliest_pin]
  puts [format "%s %s: latest %.1f ps at %s" $corner $mode $insertion $latest_pin]
  foreach group {0 1} label {{flops and latches} SRAMs} {
    set members [lsearch -all -inline -index 2 $latencies $group]
    if {[llength $members] == 0} continue
    puts [format "%s %s: %s from %.1f to %.1f ps" $corner $mode $label \
      [expr {1e12 * [lindex $members 0 0]}] [expr {1e12 * [lindex $members end 0]}]]
  }
  figure clock_insertion_ps_$corner [format %.1f $insertion]
  figure clock_skew_ps_$corner [format %.1f $skew]
  if {$insertion > $insertion_limit} { miss [format "insertion %.1f ps at %s is over %.0f ps" $insertion $corner $insertion_limit] }
  if {$skew > $skew_limit} { miss [format "skew %.1f ps at %s is over %.0f ps" $skew $corner $skew_limit] }
}

# clock-path slew
set slew_limit [clock_path_slew_limit $sdc]
if {$slew_limit eq ""} {
  puts "slew: $sdc sets no clock-path slew limit, so none is judged"
} else {
  set tree_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} { dict set tree_pins [get_full_name $pin] $pin }
  }
  if {[dict size $tree_pins] == 0} { check_error "no clock-tree pins found" }
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  set over 0
  set report_file [env_or REPORT_DIR build/checks]/${level}_clock_slew_${mode}_$corner.rpt
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "pin rise_ps fall_ps ($corner $mode, limit $slew_limit ps)"
  dict for {name pin} $tree_pins {
    set vertex [lindex [$pin vertices] end]
    set slews {}
    foreach transition {rise fall} {
      set slew [$vertex slew_scenes_string $transition [list $scene] max 0 3]
      if {![string is double -strict $slew]} { check_error "slew at $name not understood: $slew" }
      lappend slews $slew
      if {$slew > $worst} { set worst $slew; set worst_pin $name }
    }
    puts $report "$name [join $slews { }]"
    if {max([lindex $slews 0], [lindex $slews 1]) > $slew_limit} {
      incr over
      if {$over <= 10} { miss "slew [join $slews /] ps at $name ($corner $mode) is over $slew_limit ps" }
    }
  }
  close $report
  if {$over > 10} { miss "[expr {$over - 10}] more clock-tree pins over $slew_limit ps at $corner $mode" }
  puts "slew: $corner $mode, [dict size $tree_pins] clock-tree pins in $report_file, worst $worst ps at $worst_pin"
  figure clock_slew_ps_${corner}_$mode $worst
}

finish "clock targets of $level at $corner in $mode"
