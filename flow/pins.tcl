# Pin placement on tracks, clear of the supply straps

proc pin_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return $names
}

# Track positions along an edge on one layer, between lo and hi (um), with
# every track that lies under or next to a supply wire on that layer left out.
proc edge_slots {edge layer lo hi} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  set along_x [expr {$edge in {north south}}]
  set tracks [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {[$tech_layer getWidth] + [$tech_layer getSpacing]}]

  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} continue
        if {$along_x} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  set slots {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $lo || $position > $hi} continue
    set free 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} { set free 0; break }
    }
    if {$free} { lappend slots $position }
  }
  return $slots
}

proc place_one_pin {edge layer name position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set length [expr {8 * $width}]
  switch $edge {
    north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size [list $width $length] }
    south { set location [list $position [expr {[$die yMin] / double($dbu)}]]; set size [list $width $length] }
    east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list $length $width] }
    west  { set location [list [expr {[$die xMin] / double($dbu)}] $position]; set size [list $length $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
}

# Pins spread evenly over the free tracks of a window on one edge.
proc place_window_pins {edge layer lo hi pins} {
  set slots [edge_slots $edge $layer $lo $hi]
  set count [llength $pins]
  if {$count == 0} { error "no pins for the $edge window $lo to $hi" }
  if {[llength $slots] < $count} {
    error "$count pins but [llength $slots] free tracks on $layer at the $edge edge from $lo to $hi"
  }
  set stride [expr {[llength $slots] / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    place_one_pin $edge $layer [lindex $pins $i] [lindex $slots [expr {int($i * $stride + $stride / 2)}]]
  }
}

# One pin at the middle of the edge, the others packed outwards from it,
# the west list ending next to the middle pin.
proc place_edge_pins {edge layer west middle east {stride 4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set length [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
  set slots [edge_slots $edge $layer 0.5 [expr {$length - 0.5}]]
  set centre [expr {$length / 2}]
  set best 0
  for {set i 0} {$i < [llength $slots]} {incr i} {
    if {abs([lindex $slots $i] - $centre) < abs([lindex $slots $best] - $centre)} { set best $i }
  }
  place_one_pin $edge $layer $middle [lindex $slots $best]
  set i $best
  foreach name [lreverse $west] {
    incr i -$stride
    if {$i < 0} { error "west of $middle the $edge edge has no room for $name" }
    place_one_pin $edge $layer $name [lindex $slots $i]
  }
  set i $best
  foreach name $east {
    incr i $stride
    if {$i >= [llength $slots]} { error "east of $middle the $edge edge has no room for $name" }
    place_one_pin $edge $layer $name [lindex $slots $i]
  }
}

proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] pins not placed: [lrange $missing 0 9]"
  }
}
