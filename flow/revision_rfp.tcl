# ECO revision of the top on the base's final database

source flow/setup.tcl
source flow/checks.tcl
source flow/pins.tcl
source flow/global_route.tcl
source flow/settings/${level}_route.tcl
source flow/settings/${level}_revision.tcl
source flow/eco_common.tcl
read_timing_views
read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X

proc report_slacks {label} {
  puts [format "revision: %s, setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps, %d slew misses" \
    $label [worst max SS] [worst min FF] [worst min SS] [sta::max_slew_violation_count]]
}

# cells as the base left them
remove_fillers
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# the base's extracted wires
foreach corner {SS FF} { read_spef -corner $corner $::env(BASE_SPEF) }
report_slacks "base wires"

# Strips along the blocks' side edges
# The route fix takes them off in its first round, so they are shut here
# as the global-route stage shuts them.
shut_block_edges $block_edge_layers

# global router set up before any change
route_globally $out/revision_congestion.rpt
global_route -start_incremental

# band and west window from the layout
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfp_slice"} { set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}] }
}
set die [$block getDieArea]
set band_bottom [expr {$slice_top / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set west_split [expr {($band_bottom + $height) / 2}]

# layer of the west pins, all in the upper half
set west_layer ""
foreach bterm [$block getBTerms] {
  if {[string match ins_* [$bterm getName]] || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMin] != [$die xMin]} continue
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {$west_layer eq ""} { set west_layer [$layer getName] }
  if {[$layer getName] ne $west_layer} { error "revision: west pins on $west_layer and [$layer getName]" }
  if {[$box yMin] / double($dbu) < $west_split} { error "revision: [$bterm getName] lies in the lower half of the west band edge" }
}
if {$west_layer eq ""} { error "revision: no pin on the west edge" }

# install pins in the base's order along the south edge, west first
set install {}
foreach bterm [$block getBTerms] {
  if {![string match ins_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} { error "revision: [$bterm getName] is not on the south edge" }
  lappend install [list [$bterm getName] [$box xMin]]
}
set install [lmap entry [lsort -integer -index 1 $install] {lindex $entry 0}]
place_window_pins west $west_layer [expr {$band_bottom + 1}] [expr {$west_split - 0.5}] $install
puts [format "revision: %d install pins on %s at the west edge from %.2f to %.2f um" \
  [llength $install] $west_layer [expr {$band_bottom + 1}] [expr {$west_split - 0.5}]]

# Repeater chains of the install ports
# A chain climbs the vertical channel from the old pin. Its cells below the
# band are spread over the way from the new pin to its first cell in the
# band, so that it keeps its buffers and loses the climb.
proc chain_from_port {bterm} {
  set net [$bterm getNet]
  set chain {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$input} {
      if {[llength $loads] != 1} break
      set next [lindex $loads 0]
    } else {
      if {$driver eq "" || [llength $loads] + [llength [$net getBTerms]] != 1} break
      set next $driver
    }
    set inst [$next getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
    lappend chain $inst
    set net [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
    if {$net eq "NULL"} break
  }
  return [list $chain $next]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved {}
foreach name $install {
  set bterm [$block findBTerm $name]
  lassign [chain_from_port $bterm] chain end
  set outside {}
  set target ""
  foreach inst $chain {
    lassign [$inst getLocation] x y
    if {$y < $slice_top} {
      if {$target ne ""} { error "revision: chain of $name leaves the band again at [$inst getName]" }
      lappend outside $inst
    } elseif {$target eq ""} {
      set target $inst
    }
  }
  if {[llength $outside] == 0} continue
  if {$target eq ""} { set target [$end getInst] }
  lassign [centre [$bterm getBBox]] px py
  lassign [centre [$target getBBox]] tx ty
  # along the pin's row to the target's column, then up or down to it
  set across [expr {abs($tx - $px)}]
  set length [expr {$across + abs($ty - $py)}]
  set count [llength $outside]
  for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $outside $i]
    set distance [expr {$length * ($i + 0.5) / $count}]
    if {$distance <= $across} {
      set x [expr {$px + ($tx > $px ? 1 : -1) * $distance}]
      set y $py
    } else {
      set x $tx
      set y [expr {$py + ($ty > $py ? 1 : -1) * ($distance - $across)}]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    lappend moved $inst
  }
}
puts "revision: [llength $moved] repeaters of the install ports moved onto their new way"

# moved nets on placement estimates, the rest extracted
proc estimate_changed {} {
  global block masters locations
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [dict get $locations $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set nets [$net getName] 1
    }
  }
  foreach name [dict keys $nets] { est::estimate_parasitic_net [get_nets $name] }
  return [dict size $nets]
}
estimate_parasitics -placement
foreach corner {SS FF} { read_spef -corner $corner $::env(BASE_SPEF) }
puts "revision: [estimate_changed] nets of the moved cells on placement estimates"
report_slacks "moved repeaters"

# Port paths of the revision
# Only cells on failing paths from and to the revision's ports are repaired.
# Sized on placement estimates, request-lane buffers into slice 2 came out
# 73 ps slower once their nets were routed again round slice 1.
set port_inputs [get_ports $revision_input_ports]
set port_outputs [get_ports $revision_output_ports]

# Path ends are freed by the next search, so each one is read at once.
proc port_path_cells {delay scene margin} {
  global port_inputs port_outputs
  set cells [dict create]
  foreach side [list [list -from $port_inputs] [list -to $port_outputs]] {
    foreach end [find_timing_paths {*}$side -path_delay $delay -scenes $scene -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
      foreach pin [[$end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 1} { dict set cells [[sta::sta_to_db_inst $cell] getName] $cell }
      }
    }
  }
  return $cells
}

proc port_worst {delay scene} {
  global port_inputs port_outputs
  set worst ""
  foreach side [list [list -from $port_inputs] [list -to $port_outputs]] {
    set paths [find_timing_paths {*}$side -path_delay $delay -scenes $scene -sort_by_slack]
    if {[llength $paths] == 0} continue
    set slack [expr {[[lindex $paths 0] slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc report_port_slacks {label} {
  puts [format "revision: %s, port paths setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps" \
    $label [port_worst max SS] [port_worst min FF] [port_worst min SS]]
}
report_port_slacks "moved repeaters"

set candidates [port_path_cells max SS $revision_setup_margin]
foreach scene {FF SS} {
  dict for {name cell} [port_path_cells min $scene $revision_hold_margin] { dict set candidates $name $cell }
}

# everything else held, the clock tree too
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
  }
  if {!$clocked && [dict exists $candidates [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}

if {[dict size $candidates] == 0} {
  puts "revision: port paths within their margins, nothing repaired"
} else {
  puts "revision: [dict size $candidates] cells on port paths open to repair"
  if {[sta::max_slew_violation_count] > 0} {
    repair_design -slew_margin $revision_slew_margin -cap_margin $revision_slew_margin
  }
  repair_timing -setup -setup_margin $revision_setup_margin -sequence "sizeup,swap"
  if {[port_worst min FF] < 0 || [port_worst min SS] < 0} {
    repair_timing -hold -hold_margin $revision_hold_margin
  }
}
foreach object $held { $object setDoNotTouch 0 }
report_slacks "repaired on estimates"
report_port_slacks "repaired on estimates"

# unchanged cells locked around legalization
legalize_changed $masters $locations

# changed cells and the nets they touch
set added 0
set resized 0
set moved_count 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $locations $name] ne [$inst getLocation]} {
    incr moved_count
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getSigType] eq "CLOCK"} { error "revision: clock net [$net getName] touched at $name" }
    dict set touched [$net getName] $net
  }
}
foreach name $install { dict set touched [[[$block findBTerm $name] getNet] getName] [[$block findBTerm $name] getNet] }
# The router stops (DRT-1231) on a pin without an access point on a net
# that it takes up while keeping the net's wires elsewhere (run 81: an SI
# pin of u_probe_gen, on a net that the revision had not touched);
# flow/revision_edit.py then runs this script again with the pin named in
# REVISION_PINS, and its net is routed again whole.
if {[info exists ::env(REVISION_PINS)] && [file isfile $::env(REVISION_PINS)]} {
  foreach pin [split [string trim [exec cat $::env(REVISION_PINS)]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "revision: no instance for pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "revision: no net on pin $pin" }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} { error "revision: $pin without access point is on clock net [$net getName]" }
    puts "revision: $pin had no access point; its net [$net getName] is routed again whole"
    dict set touched [$net getName] $net
  }
}
puts "revision: $added cells added, $resized resized, $moved_count moved; [dict size $touched] nets to route again"

check_placement -verbose
global_connect
check_macros $macro_boundary
check_supplies

# the touched nets lose their wires and are routed again on their new guides
global_route -end_incremental -congestion_report_file $out/revision_congestion_repair.rpt
release_grid_ceiling
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getGuides]] == 0} { error "revision: net $name has no guides" }
}
set layers $bottom_routing_layer-$top_routing_layer
set_routing_layers -signal $layers -clock $clock_routing_layers
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $router_passes -verbose 1
set markers [regexp -all -line {^\s*violation type:} [exec cat $out/eco_drc.rpt]]
puts "revision: detailed route, $markers markers left"

# Extraction drops the router's patches from the wires in memory, so the
# database is written first.
write_db $out/eco.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner {SS FF} { read_spef -corner $corner $out/eco.spef }
report_slacks "routed, extracted"

# Vt swaps for the final stage
# A swap moves no wire, so it may mend any setup miss left on the extracted
# wires: the reroute also moves neighbouring wires, and took the request
# lanes into slice 2 from -6.0 to -17.0 ps. The final stage makes the swaps
# by name on the database written above, whose wires keep their patches.
report_port_slacks "routed, extracted"
# A swapped cell marks its nets, so the global router is set up first.
route_globally $out/revision_vt_congestion.rpt
global_route -start_incremental
for {set round 0} {$round < 40} {incr round} {
  set swapped 0
  foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 100 -endpoint_path_count 1 \
      -slack_max [expr {$revision_vt_margin * 1e-12}]] {
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 1 && ![info exists ::vt_original([get_full_name $cell])]} { incr swapped [swap_to_slvt $cell] }
    }
  }
  if {$swapped == 0} break
}

# swaps that cost hold are taken back
set restored [take_back_hold_swaps]
set swap_file [open $out/eco_vt_swaps.txt w]
write_vt_swaps $swap_file
close $swap_file
report_slacks [format "%d Vt swaps (%d taken back for hold)" [array size ::vt_original] $restored]
report_port_slacks "Vt swaps"
