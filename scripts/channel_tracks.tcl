# Routing tracks by layer across the top's vertical channel and over an upper slice, after the power grid
#
#   env ODB=build/rfp/floorplan.odb openroad -no_init -exit scripts/channel_tracks.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# slices and the channel between the columns
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfp_slice"} { lappend boxes [$inst getBBox] }
}
if {[llength $boxes] != 4} { error "expected 4 slices, found [llength $boxes]" }
set west_edge [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]
set upper [lindex [lsort -command {apply {{a b} {expr {[$b yMin] - [$a yMin]}}}} $boxes] 0]
set regions [list channel $west_edge $east_edge slice [$upper xMin] [$upper xMax]]

# vertical tracks in a span of x, less those that a supply strap covers along the span's height
proc free_tracks {layer low high} {
  global block
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "no track grid on [$layer getName]" }
  set xs [lsearch -all -inline -not -exact [lmap x [$grid getGridX] {expr {$x >= $low && $x <= $high ? $x : ""}}] ""]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDY] < [$box getDX]} continue
        if {[$box xMax] < $low || [$box xMin] > $high} continue
        lappend straps [list [expr {[$box xMin] - $half}] [expr {[$box xMax] + $half}]]
      }
    }
  }
  set free 0
  foreach x $xs {
    set covered 0
    foreach strap $straps {
      if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { set covered 1; break }
    }
    if {!$covered} { incr free }
  }
  return [list [llength $xs] $free]
}

puts [format "%-8s %-6s %8s %8s" region layer tracks free]
foreach {region low high} $regions {
  foreach name {M3 M5 M7} {
    set layer [$tech findLayer $name]
    lassign [free_tracks $layer $low $high] all free
    puts [format "%-8s %-6s %8d %8d" $region $name $all $free]
  }
}
puts [format "channel %.3f um wide, upper slice %.3f um wide" [expr {($east_edge - $west_edge) / double($dbu)}] \
  [expr {([$upper xMax] - [$upper xMin]) / double($dbu)}]]
