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
# nets, FIX_ROUND the round, FIX_STRIPS 1 where FIX_IN still has the strips
# (the ECO's database, or the slew fix's, which shuts them again before its
# global route), so that they come off in this round, and FIX_PINS a file of
# pins, one a line, whose nets are routed again too. With no strip taken off
# and no net named, the database goes on byte for byte.

source flow/setup.tcl
source flow/settings/${level}_route.tcl
set fix_in $::env(FIX_IN)
set fix_markers $::env(FIX_MARKERS)
set fix_round $::env(FIX_ROUND)
set fix_strips $::env(FIX_STRIPS)
set fix_pins $::env(FIX_PINS)
read_db $fix_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the strips, as the global-route stage made them
set taken 0
if {$fix_strips && [info exists block_edge_layers]} {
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

# A short between a net and a block's obstruction (run 71 with the slew
# fix: scan_lockup_4_4_q dropped from M7 to M6 0.45 um inside slice 1's
# west edge, over the slice's VDD strap) comes from guides in the gcell
# column that holds the obstruction's edge, which the router kept to in the
# round's 20 passes. The net's guides on the short's layer and the one above
# that overlap the strip from the block's side edge to the short get a copy
# one gcell off the block. With the copies alone the router took the same
# via again (run 71), so for the round the layer above is also shut over the
# block, from just short of the obstruction's edge to a gcell past the
# short; the keep-outs come off before the database is written.
set ::keep_outs {}
proc widen_block_shorts {report} {
  global block gcell_size fix_round
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($gcell_size * $dbu)}]
  set pattern {violation type: (\S+)\s+srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  # one entry a net, block and layer, over all of its markers
  set shorts [dict create]
  foreach {- type srcs x0 y0 x1 y1 layer_name} [regexp -all -inline $pattern [exec cat $report]] {
    if {$type ne "Short"} continue
    set inst ""
    set net ""
    foreach src $srcs {
      if {[regexp {^inst:(\S+)$} $src -> name]} { set inst [$block findInst $name] }
      if {[regexp {^net:(\S+)$} $src -> name]} { set net [$block findNet $name] }
    }
    if {$inst eq "" || $inst eq "NULL" || ![[$inst getMaster] isBlock] || $net eq "" || $net eq "NULL"} continue
    set lo [expr {round($x0 * $dbu)}]
    set hi [expr {round($x1 * $dbu)}]
    set key [list $net $inst $layer_name]
    if {[dict exists $shorts $key]} {
      lassign [dict get $shorts $key] old_lo old_hi
      set lo [expr {min($lo, $old_lo)}]
      set hi [expr {max($hi, $old_hi)}]
    }
    dict set shorts $key [list $lo $hi]
  }
  dict for {key span} $shorts {
    lassign $key net inst layer_name
    lassign $span lo hi
    set box [$inst getBBox]
    # the side edge nearer the short, and the strip from it to the short
    if {$lo - [$box xMin] <= [$box xMax] - $hi} {
      set strip [list [$box xMin] $hi]
      set shift [expr {-$step}]
    } else {
      set strip [list $lo [$box xMax]]
      set shift $step
    }
    set layer [$tech findLayer $layer_name]
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    set copies 0
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer && [$guide getLayer] ne $above} continue
      set g [$guide getBox]
      if {[$g xMax] <= [lindex $strip 0] || [$g xMin] >= [lindex $strip 1]} continue
      if {[$g yMax] <= [$box yMin] || [$g yMin] >= [$box yMax]} continue
      set copy [odb::Rect]
      $copy init [expr {[$g xMin] + $shift}] [$g yMin] [expr {[$g xMax] + $shift}] [$g yMax]
      odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $copy [$guide isCongested]
      incr copies
    }
    if {$copies == 0} { error "route fix: no guide of [$net getName] near its short against [$inst getName]" }
    set margin [expr {round(0.06 * $dbu)}]
    if {$shift < 0} {
      set keep_out [list [expr {$lo - $margin}] [expr {$hi + $step}]]
    } else {
      set keep_out [list [expr {$lo - $step}] [expr {$hi + $margin}]]
    }
    lappend ::keep_outs [odb::dbObstruction_create $block $above [lindex $keep_out 0] [$box yMin] [lindex $keep_out 1] [$box yMax]]
    puts [format "route fix: round %s, %s short against %s on %s: %d guides copied %.2f um off the block, %s shut from %.3f to %.3f um over it for the round" \
      $fix_round [$net getName] [$inst getName] $layer_name $copies [expr {$shift / double($dbu)}] [$above getName] \
      [expr {[lindex $keep_out 0] / double($dbu)}] [expr {[lindex $keep_out 1] / double($dbu)}]]
  }
  return [dict size $shorts]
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

# nets that the slew fix split, with no wires yet
set unrouted {}
foreach name [split [string trim [exec cat $::env(FIX_NETS)]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route fix: no net $name from the slew fix" }
  if {$name ni $names} { lappend names $name }
  lappend unrouted $name
}
if {[llength $unrouted] > 0} {
  puts "route fix: round $fix_round, [llength $unrouted] nets of the slew fix to route"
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
  widen_block_shorts $fix_markers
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
  foreach obstruction $::keep_outs { odb::dbObstruction_destroy $obstruction }
  if {[llength $::keep_outs] > 0} { puts "route fix: round $fix_round, [llength $::keep_outs] keep-outs taken off" }
  write_db $out/fix.odb
}
