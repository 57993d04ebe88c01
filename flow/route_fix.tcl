# Router markers left by the ECO's reroute, mended on the routed database
#
# The strips that the global-route stage shuts beside the blocks' side edges
# hold no metal of the block: the block's straps and wires on those layers
# end at its obstruction, 0.54 um inside the outline. They only keep the
# router's wires off the outline, and once routing is done they come off, so
# that the database holds the blocks' views and the wires alone. The markers
# that stand then are mended by routing their nets again: each net named in
# a marker loses its wires and is routed again on its guides, the rest kept.
#
# One round a process: flow/route_fix.py runs this script once a round, and
# again when the router stops on a pin without an access point, since a
# second detailed_route in a session whose router had stopped started from
# that router's state (run 71: its region query was not read again, and
# after 9 passes 144 markers stood, 44 of them M6 shorts). FIX_IN is the
# routed database, FIX_MARKERS the router report whose markers name the
# nets, FIX_ROUND the round (the strips come off in the first) and FIX_PINS
# a file of pins, one a line, whose nets are routed again too. With no strip
# taken off and no net named, the database goes on byte for byte.

source flow/setup.tcl
source flow/settings/${level}_route.tcl
set fix_in $::env(FIX_IN)
set fix_markers $::env(FIX_MARKERS)
set fix_round $::env(FIX_ROUND)
set fix_pins $::env(FIX_PINS)
read_db $fix_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the strips, as the global-route stage made them
set taken 0
if {$fix_round == 1 && [info exists block_edge_layers]} {
  set layers [lmap name $block_edge_layers { $tech findLayer $name }]
  # one strip a layer on each side edge where a block's obstructions leave a gap
  set boxes {}
  set expected 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set obstructions [$master getObstructions]
    if {[llength $obstructions] == 0} continue
    set west [tcl::mathfunc::min {*}[lmap box $obstructions { $box xMin }]]
    set east [tcl::mathfunc::max {*}[lmap box $obstructions { $box xMax }]]
    lappend boxes [$inst getBBox]
    incr expected [expr {(($west > 0) + ($east < [$master getWidth])) * [llength $layers]}]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ni $layers} continue
    foreach outline $boxes {
      # a strip spans its block's height, along its west or east edge
      if {[$box yMin] == [$outline yMin] && [$box yMax] == [$outline yMax] &&
          ([$box xMin] == [$outline xMin] || [$box xMax] == [$outline xMax])} {
        odb::dbObstruction_destroy $obstruction
        incr taken
        break
      }
    }
  }
  if {$taken != $expected} { error "route fix: $taken edge strips found, $expected made by the global route" }
}
puts "route fix: $taken edge strips taken off"

set layers $bottom_routing_layer-$top_routing_layer
if {![info exists clock_routing_layers]} { set clock_routing_layers $layers }
set_routing_layers -signal $layers -clock $clock_routing_layers

# signal and clock nets named in a router report's markers
proc marker_nets {report} {
  global block
  set names {}
  foreach {- name} [regexp -all -inline -line {net:(\S+)} [exec cat $report]] {
    if {$name in $names} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route fix: no net $name from $report" }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lappend names $name
  }
  return $names
}

# The router's check run on a database read back finds hundreds of markers
# that the router, ending its passes, and the sign-off command's check of
# the same wires do not (332 against 13 on run 68's ECO database), so the
# markers are those of the router's last report.
set markers [regexp -all -line {^\s*violation type:} [exec cat $fix_markers]]
puts "route fix: round $fix_round, $markers markers before it"
set names [marker_nets $fix_markers]
if {$markers > 0 && [llength $names] == 0} {
  puts "route fix: round $fix_round, no signal or clock net in the markers"
}
# The router stops (DRT-1231) on a pin that it finds without an access point
# on a net that it takes up near a marker while keeping the net's wires
# elsewhere (run 71: u_dispatch.lane_rank[16]$_SDFF_PP0_/SE, on a
# scan-enable net, 33 um from the nearest marker). Such a pin's net is
# routed again whole.
foreach pin [split [string trim [exec cat $fix_pins]] "\n"] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "route fix: no instance for pin $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route fix: no net on pin $pin" }
  set name [[$iterm getNet] getName]
  puts "route fix: round $fix_round, $pin had no access point; its net $name is routed again whole"
  if {$name ni $names} { lappend names $name }
}

if {[llength $names] == 0} {
  file copy -force $fix_markers $out/fix_drc.rpt
  if {$taken == 0} {
    file copy -force $fix_in $out/fix.odb
  } else {
    write_db $out/fix.odb
  }
  puts "route fix: round $fix_round, nothing routed"
} else {
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} { error "route fix: net $name has no guides" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "route fix: round $fix_round, [llength $names] nets routed again: [join $names { }]"
  detailed_route -output_drc $out/fix_drc.rpt -droute_end_iter $router_passes -verbose 1
  set markers [regexp -all -line {^\s*violation type:} [exec cat $out/fix_drc.rpt]]
  puts "route fix: round $fix_round, $markers markers left"
  write_db $out/fix.odb
}
