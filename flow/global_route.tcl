# Global router setup shared by the global-route and ECO stages

proc route_globally {report} {
  global bottom_routing_layer top_routing_layer layer_adjustment clock_routing_layers
  global grid_ceiling gcell_size pin_row_reach layer_adjustments grt_resistance_aware
  set layers $bottom_routing_layer-$top_routing_layer
  if {![info exists clock_routing_layers]} { set clock_routing_layers $layers }
  set_routing_layers -signal $layers -clock $clock_routing_layers
  set_global_routing_layer_adjustment $layers $layer_adjustment
  if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }

  # The router shuts the top routing layer over any block that obstructs the
  # layer just below it, so at the top M7 is shut over the slices. With one more
  # layer on the grid it only halves M7 there, so that layer goes on at no
  # capacity and comes off again before the database is written.
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
  if {[info exists grid_ceiling] && $grid_ceiling} {
    set ceiling [$tech findRoutingLayer [expr {$top_level + 1}]]
    $block setMaxRoutingLayer [$ceiling getRoutingLevel]
    set_global_routing_layer_adjustment [$ceiling getName] 1.0
    # Derated as well, M7 has 3 tracks a gcell over the slices for about 4.8
    # pins a micron below them. It has no pins or vias there, so it is not derated.
    set_global_routing_layer_adjustment $top_routing_layer 0
  }

  # From the die corner, the gcell row that holds the pins of the lower slices
  # lies wholly inside them, and the router stacks those pins' vias on their
  # obstructed M6. The rows are moved up so that this one reaches into the channel.
  set grid_origin {0 0}
  if {[info exists pin_row_reach]} {
    set dbu [$block getDbUnitsPerMicron]
    set lower_edge {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == 0} {
        lappend lower_edge [[$inst getBBox] yMax]
      }
    }
    set gcell [expr {round($gcell_size * $dbu)}]
    set offset [expr {([tcl::mathfunc::min {*}$lower_edge] + round($pin_row_reach * $dbu)) % $gcell}]
    set grid_origin [list 0 $offset]
  }
  # The router's layer assignment, resistance-aware, moves long nets to the
  # upper layers. Without it the request lanes into the lower slices took
  # M2 and M3 in the band: from run 58's clock tree, -173.1 ps at SS and 114
  # slew misses on the fresh global routes, with it -23.4 ps and 47 (run 62).
  set extra {}
  if {[info exists grt_resistance_aware] && $grt_resistance_aware} { lappend extra -resistance_aware }
  global_route -grid_origin $grid_origin -congestion_report_file $report -verbose {*}$extra
}

# the ceiling layer comes off before a database is written
proc release_grid_ceiling {} {
  global top_routing_layer
  set level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
  [ord::get_db_block] setMaxRoutingLayer $level
}

# The strips between each block's outline and its obstruction on its west
# and east edges, shut on the given layers
proc shut_block_edges {layers} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set shut 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set low {}
    set high {}
    foreach obstruction [$master getObstructions] {
      lappend low [$obstruction xMin]
      lappend high [$obstruction xMax]
    }
    if {[llength $low] == 0} continue
    set west [tcl::mathfunc::min {*}$low]
    set east [expr {[$master getWidth] - [tcl::mathfunc::max {*}$high]}]
    if {[$inst getOrient] in {MY R180 MXR90 R270}} { lassign [list $east $west] west east }
    foreach name $layers {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} { error "no layer $name for the block edge strips" }
      if {$west > 0} {
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $west}] [$box yMax]
        incr shut
      }
      if {$east > 0} {
        odb::dbObstruction_create $block $layer [expr {[$box xMax] - $east}] [$box yMin] [$box xMax] [$box yMax]
        incr shut
      }
    }
  }
  puts "block edges: $shut strips shut on $layers"
}
