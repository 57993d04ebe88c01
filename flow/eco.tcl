# Timing ECO on the routed design: repair on extracted parasitics, then reroute,
# in rounds until nothing is below the triggers or the rounds run out

source flow/setup.tcl
source flow/checks.tcl
source flow/settings/${level}_route.tcl
source flow/settings/${level}_eco.tcl
source flow/global_route.tcl
source flow/eco_common.tcl
read_timing_views
read_db $out/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

if {![info exists eco_setup_trigger]} { set eco_setup_trigger 0 }
if {![info exists eco_hold_trigger]} { set eco_hold_trigger 0 }
if {![info exists eco_rounds]} { set eco_rounds 1 }
if {![info exists eco_enabled]} { set eco_enabled 1 }

# Extracts the wires as they stand and says whether a repair is needed.
# Extraction drops the router's patches from the wires in memory, so the
# database is always written before it, never after.
# Where the settings keep the clock wires, the extraction runs in a process
# of its own on the database as written, so that the wires in this session
# keep their patches.
proc measure {label} {
  global out eco_setup_trigger eco_hold_trigger eco_slew_margin platform eco_keep_clock_wires
  if {[info exists eco_keep_clock_wires] && $eco_keep_clock_wires} {
    exec env EXTRACT_IN=$out/eco.odb EXTRACT_SPEF=$out/eco_$label.spef \
      openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/eco_$label.spef
  }
  set ::eco_spef $out/eco_$label.spef
  foreach corner {SS FF} { read_spef -corner $corner $::eco_spef }
  set slacks [list [worst max SS] [worst min FF] [worst min SS]]
  set ::slew_misses [sta::max_slew_violation_count]
  puts [format "eco: %s, setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps, %d slew misses" \
    $label {*}$slacks $::slew_misses]
  set needed [expr {[lindex $slacks 0] < $eco_setup_trigger}]
  foreach slack [lrange $slacks 1 end] {
    if {$slack < $eco_hold_trigger} { set needed 1 }
  }
  if {[info exists eco_slew_margin] && $::slew_misses > 0} { set needed 1 }
  return $needed
}

# a net's pins, sorted: cell pins as INSTANCE/PIN and ports by name
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# one round of repair and a whole reroute
proc repair_and_reroute {round} {
  global out block eco_setup_margin eco_hold_margin eco_slew_margin router_passes macro_boundary

  # cells as they stand, and each clock net's pins
  set masters [dict create]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
  set clock_pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_pins [$net getName] [net_pins $net] }
  }

  # The global router is set up first, since a resized cell marks its nets
  # for it, and it gives the new guides for the reroute below. Rebuffering
  # would read global routes that this routed database no longer matches
  # (RSZ-0074), so setup is mended by sizing, pin swaps and Vt alone.
  route_globally $out/eco_congestion.rpt
  global_route -start_incremental
  # With no estimate made, the resizer timed each net that it touched on a
  # wire-load model: run 53's repair took its setup to 0 ps
  # by its own count and left -90.7 ps on the extracted wires, and a request
  # lane into slice 2 kept two BUFx2 on 150 um where two larger buffers gain
  # 93 ps. Where the settings ask for it, the nets are estimated on their
  # placement (Steiner trees and the layer averages) and the extracted wires
  # read back over them, so the nets left untouched keep their extraction
  # and a touched one is estimated on its placement. An estimate from the
  # global routes served neither: the global router routes no net of this
  # routed database (0 um in run 58), and the slew repair then stopped on
  # RSZ-0074, finding no route to a net's pins (run 60).
  global eco_touched_nets
  if {[info exists eco_touched_nets] && $eco_touched_nets eq "placement"} {
    estimate_parasitics -placement
    foreach corner {SS FF} { read_spef -corner $corner $::eco_spef }
    puts [format "eco: round %d, touched nets on placement estimates, setup SS %.1f ps" $round [worst max SS]]
  } elseif {[info exists eco_touched_nets]} {
    error "eco: eco_touched_nets $eco_touched_nets is not known"
  }
  # The slice branch against the top's tree, on the extracted wires
  # Balanced on placement estimates, the routed slice pins came out at
  # 240.7, 261.8, 193.8 and 191.7 ps at SS (run 52): the channel to the lower
  # slices was faster and the delay buffers of the upper ones slower than
  # estimated. Where the settings give a tolerance, each slice pin is moved
  # toward the top's mean register arrival less the slice's own mean
  # insertion: a pin late by more than the tolerance loses the delay buffer
  # just ahead of its pin buffer, if it has one, and a pin early by more
  # gets one more. The new or shortened nets are timed without parasitics
  # until the next extraction.
  global block_lefs eco_slice_tolerance eco_slice_delay_buffer
  if {$round == 1 && [info exists eco_slice_tolerance]} {
    set insertion_file [file dirname [lindex $block_lefs 0]]/rfp_slice_clock_SS.txt
    if {![regexp {clock_insertion_mean_ps ([0-9.]+)} [exec cat $insertion_file] -> slice_insertion]} {
      error "no clock_insertion_mean_ps in $insertion_file"
    }
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} continue
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    set target [expr {$sum / $count - $slice_insertion}]
    set slices {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "rfp_slice"} { lappend slices [$inst getName] }
    }
    set added 0
    set removed 0
    # insert_buffer legalizes each buffer that it adds, which needs the
    # legalizer's grid: with no detailed placement before it in the session,
    # it stopped on signal 8 in the legalizer's macro check (run 58). A
    # detailed placement with every cell locked sets the grid up and moves
    # nothing.
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    # A pin whose step is larger than twice the tolerance can swing from one
    # side to the other (run 60: slice 1 between 241.5 and 268.4 ps against
    # 254.5 for all eight passes), so a pin is moved back at most once: at
    # its first change of side it takes the nearer of its last two states
    # and is left there.
    set last_side [dict create]
    set last_arrival [dict create]
    set settled {}
    for {set pass 0} {$pass < 8} {incr pass} {
      set changes 0
      set line {}
      foreach slice [lsort $slices] {
        set arrival [get_property [get_pins $slice/clk] arrival_max_rise]
        lappend line [format %.1f $arrival]
        if {$slice in $settled} continue
        if {abs($target - $arrival) <= $eco_slice_tolerance} continue
        set side [expr {$arrival > $target ? 1 : -1}]
        if {[dict exists $last_side $slice] && [dict get $last_side $slice] != $side} {
          lappend settled $slice
          if {abs($target - [dict get $last_arrival $slice]) >= abs($target - $arrival)} continue
        }
        dict set last_side $slice $side
        dict set last_arrival $slice $arrival
        set head ""
        foreach candidate [$block getInsts] {
          if {[string match slice_clock_$slice* [$candidate getName]]} { set head $candidate }
        }
        if {$head eq ""} { error "eco: no pin buffer slice_clock_$slice" }
        set feed [[$head findITerm A] getNet]
        set ahead ""
        foreach iterm [$feed getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set ahead [$iterm getInst] }
        }
        if {$arrival > $target} {
          # only a delay buffer of the branch is taken out
          if {$ahead eq "" || ![regexp {^(slice_pin_delay|eco_slice_delay)} [$ahead getName]]} continue
          set source [[$ahead findITerm A] getNet]
          foreach iterm [$feed getITerms] {
            if {[$iterm getInst] eq $ahead} continue
            $iterm disconnect
            $iterm connect $source
          }
          puts "eco: [$ahead getName] taken out ahead of [$head getName]"
          odb::dbInst_destroy $ahead
          odb::dbNet_destroy $feed
          incr removed
          # A net destroyed with its buffer leaves the estimate behind. After
          # run 71's one removal repair_design stopped on EST-0104
          # (inconsistent parasitics state); after run 79's two in one pass
          # the next pass's first arrival stopped on it. So the nets are
          # estimated again and the extracted wires read back over them at
          # once, before any timing is read.
          if {[info exists eco_touched_nets] && $eco_touched_nets eq "placement"} {
            estimate_parasitics -placement
            foreach corner {SS FF} { read_spef -corner $corner $::eco_spef }
          }
        } else {
          lassign [$head getLocation] x y
          set name eco_slice_delay_[incr added]
          insert_buffer -buffer_cell $eco_slice_delay_buffer -load_pins [get_pins "[$head getName]/A"] \
            -buffer_name $name -net_name ${name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 1.0}]]
        }
        incr changes
      }
      puts [format "eco: slice pins %s ps against %.1f ps" [join $line { }] $target]
      if {$changes == 0} break
    }
    puts "eco: round $round, slice branch: $added delay buffers added, $removed taken out"
  }

  # Slew misses on the extracted wires are mended by sizing and buffering
  # before setup, where the settings give a margin.
  if {[info exists eco_slew_margin] && $::slew_misses > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    puts "eco: round $round, [sta::max_slew_violation_count] slew misses after repair_design"
  }
  repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,vt_swap"
  if {[worst min FF] < 0 || [worst min SS] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # The unchanged cells are locked around legalization, so that only the
  # resized ones can move.
  legalize_changed $masters
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] \
        || [dict get $locations $name] ne [$inst getLocation]} { incr changed }
  }
  puts "eco: round $round, $changed cells new, resized or moved"

  check_placement -verbose
  global_connect
  check_macros $macro_boundary
  check_supplies

  # Routed again from the changed cells alone, the detailed router met more
  # than a million violations on the nets it kept, so every signal wire is
  # taken off and the whole design is routed again on the new guides. Where
  # the settings keep the clock wires, a clock net keeps its wires unless
  # its pins changed (the slice branch's): routed again, a trunk net of run
  # 82's top came out 22 ps slower at FF, and 80 scan shifts under it missed
  # hold by up to 13.0 ps. Otherwise the clock wires go too.
  global eco_keep_clock_wires
  set keep_clocks [expr {[info exists eco_keep_clock_wires] && $eco_keep_clock_wires}]
  global_route -end_incremental -congestion_report_file $out/eco_congestion_repair.rpt
  release_grid_ceiling
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {$keep_clocks && [$net getSigType] eq "CLOCK" && [dict exists $clock_pins [$net getName]]
        && [dict get $clock_pins [$net getName]] eq [net_pins $net]} {
      incr kept
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  if {$keep_clocks} { puts "eco: round $round, $kept clock nets keep their wires" }
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $router_passes -verbose 1
  set markers [regexp -all -line {^\s*violation type:} [exec cat $out/eco_drc.rpt]]
  puts "eco: round $round, detailed route, $markers markers left"
  write_db $out/eco.odb
}

# The routed database goes on unchanged, copied, when nothing is below the triggers.
file copy -force $out/route_drc.rpt $out/eco_drc.rpt
file copy -force $out/route.odb $out/eco.odb
set needed [measure before]
if {!$eco_enabled} {
  puts "eco: held back by the settings"
  set needed 0
}
# A whole reroute moves slack by tens of ps on long nets, so a round can
# leave new misses; each round repairs on the wires of the last.
for {set round 1} {$needed && $round <= $eco_rounds} {incr round} {
  repair_and_reroute $round
  set needed [measure round$round]
}
if {$needed} { puts "eco: misses left after $eco_rounds rounds" }

# Vt swaps for the final stage
# A cell and its SLVT twin share one layout, so the last setup misses are
# mended by a swap that moves and reroutes nothing. They are chosen here, on
# the wires just extracted, and the final stage makes them on the database
# as written above, whose wires still have their patches. The resizer's own
# Vt move took cells onto other footprints (run 31), so the swap is done by
# name, and never on the clock tree, whose skew the hold checks rest on.
set swap_file [open $out/eco_vt_swaps.txt w]
if {[info exists eco_vt_margin]} {
  # A swapped cell marks its nets for the global router, which must be set up first.
  route_globally $out/eco_vt_congestion.rpt
  global_route -start_incremental
  set swapped 0
  for {set round 0} {$round < 40} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 100 -endpoint_path_count 1 \
      -slack_max [expr {$eco_vt_margin * 1e-12}]]
    if {[llength $ends] == 0} break
    set before $swapped
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 1} { incr swapped [swap_to_slvt $cell] }
      }
    }
    if {$swapped == $before} break
  }
  set restored [take_back_hold_swaps]
  write_vt_swaps $swap_file
  puts [format "eco: vt swap, %d cells to SLVT (%d taken back for hold), setup SS %.1f ps, hold FF %.1f ps" \
    [array size ::vt_original] $restored [worst max SS] [worst min FF]]
}
close $swap_file
