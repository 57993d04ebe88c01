# Procs of the ECO and the ECO revision

# Unsorted, the paths come one per group, so the first is not the worst.
proc worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
  if {[llength $paths] == 0} { return 0.0 }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Legalizes with the unchanged cells locked: those that keep their master
# in masters and, where locations are given, their location there.
proc legalize_changed {masters {locations {}}} {
  global block
  set by_location [expr {[dict size $locations] > 0}]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {$by_location && [dict get $locations $name] ne [$inst getLocation]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# A cell goes to its SLVT twin, its old master kept in ::vt_original and
# its instance in ::vt_inst; a clock-tree cell is never swapped.
proc swap_to_slvt {cell} {
  set inst [sta::sta_to_db_inst $cell]
  # A register or latch whose only clock net is at its clock input is a
  # sink of the tree, not part of it, and may be swapped where the settings
  # allow it; a clock buffer or gate never is.
  global eco_vt_registers
  set sink [expr {[info exists eco_vt_registers] && $eco_vt_registers
    && ![string match ICG* [[$inst getMaster] getName]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {!$sink || [[$iterm getMTerm] getIoType] ne "INPUT"} { return 0 }
  }
  if {![regsub {_ASAP7_75t_L$} [get_property $cell ref_name] {_ASAP7_75t_SL} faster]} { return 0 }
  set library [get_lib_cells -quiet */$faster]
  if {[llength $library] == 0} { return 0 }
  set ::vt_original([get_full_name $cell]) [get_lib_cells -of_objects $cell]
  set ::vt_inst([get_full_name $cell]) $inst
  replace_cell $cell [lindex $library 0]
  return 1
}

# swaps that cost hold are taken back
proc take_back_hold_swaps {} {
  set restored 0
  for {set round 0} {$round < 20} {incr round} {
    set before $restored
    foreach scene {FF SS} {
      foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$end path] pins] {
          set cell [get_cells -quiet -of_objects $pin]
          if {[llength $cell] != 1 || ![info exists ::vt_original([get_full_name $cell])]} continue
          replace_cell $cell $::vt_original([get_full_name $cell])
          unset ::vt_original([get_full_name $cell])
          incr restored
        }
      }
    }
    if {$restored == $before} break
  }
  return $restored
}

# one swap a line, instance and new master, for the final stage
proc write_vt_swaps {channel} {
  foreach name [lsort [array names ::vt_original]] {
    set inst $::vt_inst($name)
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
  }
}
