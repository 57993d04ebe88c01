# Slew misses left on the routed database, mended ahead of the route fix
#
# The ECO's slew repair judges the nets that it touches on placement
# estimates, and its whole reroute then takes some long nets round the
# slices: run 71's routed top kept 3 pins over the 320 ps limit, a scan
# enable routed 192 um round slice 1 where its pins stand 112 um apart, and
# two request lanes of 108 and 113 um. repair_design, run on the extracted
# wires of that database, found 2 of them and changed nothing, since it
# buffers along a Steiner tree of the pins' straight-line distance.
#
# So the pins over the limit get repeaters, halfway between their net's
# driver and the pins; where that point lies over a block (a slice or an
# SRAM), the repeater goes to the nearest point beside the block, which is
# the channel that the routed wire takes. A net's pins over the limit that
# lie close together (fix_slew_group in the settings) share one repeater,
# which drives them alone; the rest of the net stays on the driver. The nets
# that it splits lose their wires and get new guides from the global router,
# and the route fix routes them with the markers' nets.
#
# Two phases, each its own process, since an extraction drops the router's
# patches from the wires that it reads: SLEW_PHASE=extract writes the
# parasitics of SLEW_IN to SLEW_SPEF; SLEW_PHASE=repair reads them and
# writes the mended database to SLEW_OUT. Where the level's settings give no
# fix_slew_buffer, both phases only say so. The route fix runs the two
# phases again on its own routed database, where its rounds have taken the
# blocks' edge strips off; SLEW_SHUT_EDGES=1 then shuts them again ahead of
# the global route, as the global-route stage does, and the route fix's next
# round takes them off.

source flow/setup.tcl
source flow/settings/${level}_route.tcl
source flow/settings/${level}_fix.tcl
set phase $::env(SLEW_PHASE)
set slew_in $::env(SLEW_IN)
set slew_spef $::env(SLEW_SPEF)

if {![info exists fix_slew_buffer]} {
  puts "slew fix: not asked by the settings"
} elseif {$phase eq "extract"} {
  read_timing_views
  read_db $slew_in
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $slew_spef
  puts "slew fix: parasitics of $slew_in written"
} elseif {$phase eq "repair"} {
  source flow/checks.tcl
  source flow/global_route.tcl
  set slew_out $::env(SLEW_OUT)
  read_timing_views
  read_db $slew_in
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The new nets are timed on their placement, the rest on the extraction.
  estimate_parasitics -placement
  foreach corner {SS FF} { read_spef -corner $corner $slew_spef }

  # the pins over the limit, read from the slew check's report
  proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line]
          || [string match "---*" $line]} continue
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
        error "slew fix: unparsed line in the slew report: $line"
      }
      lappend pins [list $pin $slew $limit]
    }
    return $pins
  }
  proc worst {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
    if {[llength $paths] == 0} { return 0.0 }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
  }
  proc report_slacks {label} {
    puts [format "slew fix: %s, setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps" \
      $label [worst max SS] [worst min FF] [worst min SS]]
  }
  report_slacks "extracted wires"
  set violators [slew_violators]
  if {[llength $violators] != [sta::max_slew_violation_count]} {
    error "slew fix: [llength $violators] pins read, [sta::max_slew_violation_count] counted"
  }
  puts "slew fix: [llength $violators] pins over the limit on the extracted wires"

  # The pins over the limit, by net, each with its location
  set by_net [dict create]
  foreach entry $violators {
    lassign $entry pin_name slew limit
    set pin [get_pins $pin_name]
    set dbnet [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL" || $load eq ""} { error "slew fix: $pin_name is no cell pin" }
    # A driver's own pin over the limit has no load to take a repeater; the
    # repeaters of its net's loads, if any, take load off it.
    if {[$load getIoType] eq "OUTPUT"} {
      puts [format "slew fix: %s at %.1f ps drives its net, no repeater ahead of it" $pin_name $slew]
      continue
    }
    lassign [$load getAvgXY] - lx ly
    dict lappend by_net [$dbnet getName] [list $pin_name $slew $lx $ly]
  }
  # A net's pins over the limit that lie within fix_slew_group of one
  # another, chained, share one repeater, so that one net, not one a pin,
  # takes the span from the repeater to them.
  set reach [expr {round([expr {[info exists fix_slew_group] ? $fix_slew_group : 0.0}] * $dbu)}]
  set groups {}
  dict for {net_name pins} $by_net {
    set left $pins
    while {[llength $left] > 0} {
      set group [list [lindex $left 0]]
      set left [lrange $left 1 end]
      set grown 1
      while {$grown} {
        set grown 0
        set rest {}
        foreach candidate $left {
          lassign $candidate - - cx cy
          set near 0
          foreach member $group {
            lassign $member - - mx my
            if {abs($cx - $mx) + abs($cy - $my) <= $reach} { set near 1; break }
          }
          if {$near} { lappend group $candidate; set grown 1 } else { lappend rest $candidate }
        }
        set left $rest
      }
      lappend groups [list $net_name $group]
    }
  }

  if {[llength $groups] == 0} {
    puts "slew fix: nothing to mend"
  } else {
    # The global router is set up first, so that the split nets get guides.
    if {[info exists ::env(SLEW_SHUT_EDGES)] && $::env(SLEW_SHUT_EDGES) && [info exists block_edge_layers]} {
      shut_block_edges $block_edge_layers
    }
    # No layer derating here. The level's derating is a margin for a first
    # route; on a routed database it sent the split nets' guides round the
    # top's north band: on run 112's ECO database the guides of the grouped
    # repeater's net to _41272_/B, whose pins stand 52 um apart on one row,
    # reached the die's north edge 34 um away, and run 112's first pass
    # routed its ungrouped twin 286.9 um long (653.8 ps at SS). With no
    # derating they keep within 5.1 um of the row. That the router counts
    # the routed wires against the derated capacity is read off this
    # behaviour, not off its report. The split nets are few, so the real
    # tracks serve them.
    set layer_adjustment 0.0
    set layer_adjustments {}
    route_globally $out/slew_congestion.rpt
    global_route -start_incremental

    # insert_buffer legalizes what it adds, which needs the legalizer's grid:
    # a detailed placement with every cell locked sets it up and moves nothing.
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set blocks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
    }
    set split {}
    set added 0
    foreach entry $groups {
      lassign $entry net_name group
      set dbnet [$block findNet $net_name]
      set driver ""
      foreach iterm [$dbnet getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
      }
      if {$driver eq ""} { error "slew fix: net $net_name has no driving cell" }
      lassign [$driver getAvgXY] - dx dy
      # halfway between the driver and the middle of the group's pins
      set pin_names {}
      set sx 0
      set sy 0
      set worst 0.0
      foreach member $group {
        lassign $member pin_name slew lx ly
        lappend pin_names $pin_name
        incr sx $lx
        incr sy $ly
        set worst [expr {max($worst, $slew)}]
      }
      set lx [expr {$sx / [llength $group]}]
      set ly [expr {$sy / [llength $group]}]
      set x [expr {($dx + $lx) / 2}]
      set y [expr {($dy + $ly) / 2}]
      # off any block, to its nearest edge, 1 um beyond it
      foreach box $blocks {
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $dbu}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $dbu}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $dbu}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $dbu}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
      }
      # A span that the global route kept from repair is marked do-not-touch,
      # and insert_buffer refuses such a net (run 89: RSZ-3017 on
      # u_slice3/req_bank[19]), so the mark comes off for the repeater and
      # goes back on both halves.
      set kept [$dbnet isDoNotTouch]
      if {$kept} { $dbnet setDoNotTouch 0 }
      set name slew_fix_[incr added]
      insert_buffer -buffer_cell $fix_slew_buffer -load_pins [get_pins $pin_names] -buffer_name $name -net_name ${name}_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      # insert_buffer appends a number to the names that it is given
      set new_net [[sta::sta_to_db_pin [get_pins [lindex $pin_names 0]]] getNet]
      if {$kept} {
        $dbnet setDoNotTouch 1
        $new_net setDoNotTouch 1
      }
      set inst ""
      foreach iterm [$new_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set inst [$iterm getInst] }
      }
      if {$inst eq "" || ![string match ${name}* [$inst getName]] || [$new_net getName] eq [$dbnet getName]} {
        error "slew fix: no repeater ahead of [join $pin_names { }]"
      }
      foreach pin_name $pin_names {
        if {[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] ne $new_net} {
          error "slew fix: $pin_name is not on the net of [$inst getName]"
        }
      }
      lassign [$inst getLocation] ix iy
      puts [format "slew fix: %d pin%s up to %.1f ps on net %s: %s at %.3f %.3f um, driver at %.3f %.3f, pins around %.3f %.3f: %s" \
        [llength $pin_names] [expr {[llength $pin_names] == 1 ? "" : "s"}] $worst $net_name [$inst getName] [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] \
        [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] \
        [join $pin_names { }]]
      lappend split $net_name [$new_net getName]
    }
    # the repeaters legalized, every other cell locked
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [string match slew_fix_* [$inst getName]]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst [$block getInsts] {
      if {![string match slew_fix_* [$inst getName]]} continue
      lassign [$inst getLocation] ix iy
      puts [format "slew fix: %s legalized at %.3f %.3f um" [$inst getName] [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]]
    }
    check_placement -verbose
    global_connect
    check_macros $macro_boundary
    check_supplies

    # the split nets lose their wires and get guides of their own
    global_route -end_incremental -congestion_report_file $out/slew_congestion_repair.rpt
    release_grid_ceiling
    foreach name $split {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "slew fix: no net $name" }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      if {[llength [$net getGuides]] == 0} { error "slew fix: net $name has no guides" }
    }
    puts "slew fix: $added repeaters, [llength $split] nets to route: [join $split { }]"
    set left [slew_violators]
    puts "slew fix: [llength $left] pins over the limit with the new nets on their placement estimates"
    foreach entry $left { puts "slew fix: still over: [join $entry { }]" }
    report_slacks "new nets on their placement estimates"
    set handle [open $::env(SLEW_NETS) w]
    foreach name $split { puts $handle $name }
    close $handle
    write_db $slew_out
  }
} else {
  error "slew fix: no phase $phase"
}
