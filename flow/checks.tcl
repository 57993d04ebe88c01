# Layout checks that stop a stage

# At the top the slices stand flush with the die edges, outside the rows, so
# there the macros are held to the die.
proc check_macros {{boundary core}} {
  set block [ord::get_db_block]
  set core [expr {$boundary eq "die" ? [$block getDieArea] : [$block getCoreArea]}]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the $boundary"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro $name is off the manufacturing grid at $x $y"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] placed, fixed, inside the $boundary and apart"
}

# Every supply pin on its own net, and each net's grid in one piece. The grid
# check needs legal cells, so after global placement it is left to later stages.
proc check_supplies {{with_grid 1}} {
  set block [ord::get_db_block]
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
      incr pins
    }
  }
  puts "supplies: $pins supply pins on VDD and VSS"
  if {$with_grid} {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
}
