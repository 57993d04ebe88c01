# Clock tree on the placed design, then timing repair against the propagated clock

source flow/setup.tcl
source flow/checks.tcl
source flow/clock_report.tcl
source flow/settings/${level}_route.tcl
read_timing_views
read_db $out/place.odb
read_constraints $::env(SDC)
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops, so their clock pins wait off the net until the
# register tree is built. The slices at the top stay on the tree, which
# balances them by the insertion delay in their timing views.
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "rfp_slice"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend held [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# The scan enable is held at 0 here, and repair leaves a constant net alone,
# so its buffer tree is built with the case analysis lifted for a moment.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
read_constraints $::env(SDC)

# tree
set buffers [list $clock_buffer BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $buffers -sink_clustering_enable \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -apply_ndr none
repair_clock_nets

# each SRAM clock pin on the nearest leaf net of the register tree, never on
# one behind a clock gate
proc ungated_leaf {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set inst [$iterm getInst] }
    }
    if {$inst eq "" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated_leaf $inst]} continue
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && [[$sink getInst] getMaster] ne [$inst getMaster]} {
      set box [$inst getBBox]
      lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
foreach entry $held {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  if {$best eq ""} { error "no leaf clock net for [[$iterm getInst] getName]" }
  $iterm connect $best
  puts [format "sram clock: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $out/cts_clock.rpt

# setup first, then SRAM hold on the legs ahead of each input gate
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# The grant path reaches each SRAM's address and enable through the select
# leg of a gate, and a hold buffer at the pin would lengthen it. The legs
# into that gate with setup to spare take the delay instead, so the pin
# itself stays unbuffered where it can.
set sram_hold_count 0
proc pad_sram_hold {master margin room rounds} {
  set padded 0
  for {set round 0} {$round < $rounds} {incr round} {
    set inserted 0
    foreach sram [get_cells -filter "ref_name==$master"] {
      foreach pin [get_pins -of_objects $sram -filter "direction==input"] {
        if {[get_property $pin is_clock] || [worst_slack_to $pin min FF] >= $margin} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set gate [get_cells -of_objects $driver]
        if {[get_property $gate is_macro] || [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [get_property $gate ref_name]]} continue
        foreach leg [get_pins -of_objects $gate -filter "direction==input"] {
          if {[worst_slack_to $pin min FF $leg] >= $margin} continue
          if {[worst_slack_to "" max SS $leg] < $room} continue
          set name sram_hold_${round}_[incr ::sram_hold_count]
          insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $leg -buffer_name $name -net_name ${name}_net
          incr inserted
        }
      }
    }
    puts "sram hold: round $round, $inserted buffers ahead of $master inputs"
    incr padded $inserted
    if {$inserted == 0} break
    estimate_parasitics -placement
  }
  return $padded
}

# Path ends are freed by the next search, so the slack is read at once.
proc worst_slack_to {pin delay scene {through ""}} {
  set args [list -path_delay $delay -scenes $scene]
  if {$pin ne ""} { lappend args -to $pin }
  if {$through ne ""} { lappend args -through $through }
  set ends [find_timing_paths {*}$args]
  if {[llength $ends] == 0} { return 1.0 }
  return [[lindex $ends 0] slack]
}
if {[info exists sram_master]} {
  set padded [pad_sram_hold $sram_master 10e-12 60e-12 8]
  puts "sram hold: $padded buffers in all"
}

# the rest of hold, at both corners
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_macros $macro_boundary
check_supplies

write_db $out/cts.odb

# reports
estimate_parasitics -placement
report_clock_arrivals $out/cts_clock.rpt
report_clock_skew -setup
report_clock_skew -hold
source flow/report_timing.tcl
