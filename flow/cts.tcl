# Clock tree on the placed design, then timing repair against the propagated clock

source flow/setup.tcl
source flow/checks.tcl
read_timing_views
read_db $out/place.odb
read_constraints $::env(SDC)
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops, so their clock pins wait off the net until the
# register tree is built.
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

set buffers [list $clock_buffer BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $buffers -sink_clustering_enable -apply_ndr none

# each SRAM clock pin on the net of the nearest leaf buffer of its own clock
foreach entry $held {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set leaf 0
    foreach sink [$net getITerms] {
      if {[[$sink getInst] getMaster] ne [$inst getMaster] && [[$sink getMTerm] getName] eq "CLK"} { set leaf 1; break }
    }
    if {!$leaf} continue
    set distance [expr {abs([[$inst getBBox] xCenter] - $x) + abs([[$inst getBBox] yCenter] - $y)}]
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
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $out/cts.odb

estimate_parasitics -placement
report_clock_skew
report_clock_latency
source flow/report_timing.tcl
