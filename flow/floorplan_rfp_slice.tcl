# Slice floorplan: outline from the scan netlist, banks at the south, pins on the north edge

source flow/setup.tcl
source flow/checks.tcl
read_physical_views
read_timing_views
read_verilog $out/synth.v
link_design $top
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABC sized its buffers for a guessed load; repair_design rebuffers from placement.
remove_buffers
source flow/scan_swap.tcl

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set site_width 0.054
set row_height 0.270
set height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set width [expr {ceil($core_area / $height / (4 * $site_width)) * 4 * $site_width}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.1f um2, %.3f x %.3f um" \
  $cell_area $macro_area $core_area $width $height]
# The rails on the core edge lose their vias if the core meets the die, so
# the core stands a little inside it.
set margin $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# banks, by the index in their instance name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [regexp -all -inline {[0-9]+} [$inst getName]] [$inst getName]]
  }
}
if {[llength $banks] != 8} { error "expected 8 banks of $bank_master, found [llength $banks]" }
set banks [lsort -index 0 -dictionary $banks]

# The lowest read pin of a bank lies at its bottom edge, so stacked banks
# keep a gap between the rows to hold the wire on that pin clear of the M4
# obstruction of the bank below.
# Each row is two facing pairs: the west bank of a pair is mirrored so that
# its pins face east into the channel, and the two middle banks stand back to back.
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank_master_db getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master_db getHeight] / double($dbu)}]
set channel [expr {floor(($width - 4 * $bank_width) / 2 / $site_width) * $site_width}]
set columns [list \
  [list $margin MY] \
  [list [expr {$margin + $bank_width + $channel}] R0] \
  [list [expr {$margin + 2 * $bank_width + $channel}] MY] \
  [list [expr {$margin + $width - $bank_width}] R0]]
foreach entry $banks {
  set name [lindex $entry 1]
  set index [lsearch -exact $banks $entry]
  set row [expr {$index / 4}]
  lassign [lindex $columns [expr {$index % 4}]] x orient
  set y [expr {$margin + $row * ($bank_height + $bank_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts [format "bank %d: %s at %.3f %.3f %s" $index $name $x $y $orient]
}
set band_height [expr {$height - 2 * $bank_height - $bank_gap}]
puts [format "channels %.3f um wide, north band %.3f um tall" $channel $band_height]

# rows, keep-outs and taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo_x -halo_width_y $halo_y

source flow/pdn_rfp_slice.tcl

# pins
source flow/pins.tcl
set west {}
foreach pattern {wr_* scan_*} {
  foreach pin [lsort -dictionary [pin_names $pattern]] { lappend west $pin }
}
set east {}
foreach pattern {cred_* rsp_*} {
  foreach pin [lsort -dictionary [pin_names $pattern]] { lappend east $pin }
}

# request lanes, bit by bit per lane, lanes 0 to 3 west of the clock
array unset lanes
for {set lane 0} {$lane < 8} {incr lane} {
  foreach bus {req_valid req_bank req_row req_pos req_tag req_rank} {
    set bits [pin_names $bus*]
    set per_lane [expr {[llength $bits] / 8}]
    for {set bit 0} {$bit < $per_lane} {incr bit} {
      lappend lanes($lane) "$bus\[[expr {$lane * $per_lane + $bit}]\]"
    }
  }
}
set west [concat $west $lanes(0) $lanes(1) $lanes(2) $lanes(3) rst_n]
set east [concat $lanes(4) $lanes(5) $lanes(6) $lanes(7) $east]
place_edge_pins north $pin_layer $west clk $east
check_all_pins_placed

global_connect
check_macros $macro_boundary
check_supplies

# The scan SI ties are split one per pin, so no tie net spans the slice.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

global_connect

# report and checkpoint
set placed_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr placed_cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $out/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um = %.1f um2" \
  [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] $width $height [expr {$width * $height}]]
puts $report [format "cells %d, cell area %.1f um2 (taps and ties included), macro area %.1f um2" \
  $placed_cells $cell_area $macro_area]
puts $report [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
puts $report [format "channels %.3f um, north band %.3f um" $channel $band_height]
close $report
puts [exec cat $out/floorplan.rpt]
report_design_area

write_db $out/floorplan.odb
