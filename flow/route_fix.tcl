# Router markers left by the ECO's reroute, mended on the routed database
#
# The strips that the global-route stage shuts beside the blocks' side edges
# hold no metal of the block: the block's straps and wires on those layers
# end at its obstruction, 0.54 um inside the outline. They only keep the
# router's wires off the outline, and once routing is done they come off, so
# that the database holds the blocks' views and the wires alone. The markers
# that stand then are mended by routing their nets again: each net named in
# a marker loses its wires and is routed again on its guides, the rest kept,
# in at most fix_rounds rounds. With no marker left, or none named on a
# signal net, the database goes on as it is.

source flow/setup.tcl
source flow/settings/${level}_route.tcl
read_db $out/eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {![info exists fix_rounds]} { set fix_rounds 2 }

# the strips, as the global-route stage made them
set taken 0
if {[info exists block_edge_layers]} {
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
set report [open $out/fix_drc.rpt w]
puts -nonewline $report [exec cat $out/eco_drc.rpt]
close $report
set markers [regexp -all -line {^\s*violation type:} [exec cat $out/fix_drc.rpt]]
puts "route fix: $markers markers after the ECO's route"
set rerouted 0
for {set round 1} {$round <= $fix_rounds && $markers > 0} {incr round} {
  set names [marker_nets $out/fix_drc.rpt]
  if {[llength $names] == 0} {
    puts "route fix: no signal or clock net in the markers left"
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} { error "route fix: net $name has no guides" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  incr rerouted [llength $names]
  puts "route fix: round $round, [llength $names] nets routed again: [join $names { }]"
  detailed_route -output_drc $out/fix_drc.rpt -droute_end_iter $router_passes -verbose 1
  set markers [regexp -all -line {^\s*violation type:} [exec cat $out/fix_drc.rpt]]
  puts "route fix: round $round, $markers markers left"
}
# With nothing taken off or routed, the ECO's database goes on byte for byte.
if {$taken == 0 && $rerouted == 0} {
  file copy -force $out/eco.odb $out/fix.odb
} else {
  write_db $out/fix.odb
}
