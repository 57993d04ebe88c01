# Top floorplan: four slices in a 2 x 2 array under the logic band, pins in windows on the band

source flow/setup.tcl
source flow/checks.tcl
read_physical_views
read_timing_views
read_verilog $out/synth.v
link_design $top
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_buffers
source flow/scan_swap.tcl

# outline from the hardened slice
set slice_master [[ord::get_db] findMaster rfp_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
# channels and band on the site and row grid, channels never over their width
set site_width 0.054
set row_height 0.270
# place_macro puts a block's origin on an M5 track, so the east column starts
# on a common multiple of the site width and the M5 pitch (0.432 um).
set column_step 0.432
set channel_x [expr {floor(($slice_width + $slice_channel) / $column_step) * $column_step - $slice_width}]
set channel_y [expr {floor($slice_channel / $row_height) * $row_height}]
set band_height [expr {round($band_height / $row_height) * $row_height}]
set width [expr {2 * $slice_width + $channel_x}]
set height [expr {2 * $slice_height + $channel_y + $band_height}]
puts [format "outline: slices %.3f x %.3f um, channels %.3f and %.3f um, band %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $channel_x $channel_y $band_height $width $height]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

# Rows on the north and south die edges would have outer rails without vias.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == [expr {round($height * $dbu)}]} {
    odb::dbRow_destroy $row
  }
}

# slices, 0 and 1 under the band, 2 and 3 below them, all unrotated
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfp_slice"} {
    lappend slices [list [regexp -all -inline {[0-9]+} [$inst getName]] [$inst getName]]
  }
}
if {[llength $slices] != 4} { error "expected 4 slices, found [llength $slices]" }
set slices [lsort -index 0 -dictionary $slices]
set upper_y [expr {$slice_height + $channel_y}]
set east_x [expr {$slice_width + $channel_x}]
set sites [list [list 0 $upper_y] [list $east_x $upper_y] [list 0 0] [list $east_x 0]]
foreach entry $slices site $sites {
  place_macro -macro_name [lindex $entry 1] -location $site -orientation R0
  set box [[$block findInst [lindex $entry 1]] getBBox]
  puts [format "slice %s at %.3f %.3f to %.3f %.3f" [lindex $entry 1] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set band_bottom [expr {2 * $slice_height + $channel_y}]

# Sideband SRAMs at the east end of the band, mirrored so that their pins,
# which the kit puts on the west edge on M4, face east to the result
# registers in the column left free for them: run 71's read data and half
# the write data turned back east over the SRAMs from their west edge, and
# the router left 9 M6 shorts there.
set side_master_db [[ord::get_db] findMaster $side_master]
set side_width [expr {[$side_master_db getWidth] / double($dbu)}]
set side_height [expr {[$side_master_db getHeight] / double($dbu)}]
set side_y [expr {$band_bottom + ($band_height - $side_height) / 2}]
set side_x [expr {$width - $result_column - $side_width}]
set sides {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $side_master} { lappend sides [$inst getName] }
}
if {[llength $sides] != 2} { error "expected 2 sideband SRAMs, found [llength $sides]" }
foreach name [lsort -dictionary $sides] {
  place_macro -macro_name $name -location [list $side_x $side_y] -orientation MY
  set box [[$block findInst $name] getBBox]
  puts [format "sideband %s at %.3f %.3f to %.3f %.3f MY" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set side_x [expr {$side_x - $side_gap - $side_width}]
}

# Channels between slices take buffers only, so the placer keeps logic out.
foreach area [list \
  [list $slice_width 0 $east_x $band_bottom] \
  [list 0 $slice_height $width $upper_y]] {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $area {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

# The request wires to slices 2 and 3 cross slice 1, where no buffer can
# stand, so the dispatch registers that drive them are fenced at the band's
# south edge above the vertical channel, the nearest point to every slice.
# A flop has only QN, so the register sits behind an inverter or two.
proc driving_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return $driver }
    if {![regexp {^(INV|BUF)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
set dispatch {}
foreach entry $slices {
  foreach iterm [[$block findInst [lindex $entry 1]] getITerms] {
    if {![string match req_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set register [driving_register [$iterm getNet]]
    if {$register ne "" && [lsearch -exact $dispatch $register] < 0} { lappend dispatch $register }
  }
}
if {[llength $dispatch] == 0} { error "no dispatch register drives a slice request pin" }
set dispatch_master_width 0
foreach inst $dispatch {
  set dispatch_master_width [expr {max($dispatch_master_width, [[$inst getMaster] getWidth])}]
}
# rows, keep-outs and taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo_x -halo_width_y $halo_y

source flow/pdn_rfp.tcl

# The placer's fence regions fail beside fixed blocks (GPL-0305), so the
# dispatch registers are packed into the fence rows here and fixed.
set fence_x [expr {($slice_width + $east_x) / 2}]
set fence_lo [expr {round(($fence_x - $dispatch_width / 2) * $dbu)}]
set fence_hi [expr {round(($fence_x + $dispatch_width / 2) * $dbu)}]
# The fence starts two rows up, since the band's first rail has no via to
# the straps where it passes over slice 0's corner.
set fence_bottom [expr {round(($band_bottom + 2 * $row_height) * $dbu)}]
set fence_top [expr {$fence_bottom + round($dispatch_depth * $dbu)}]
set fence_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $fence_bottom && [$box yMax] <= $fence_top &&
      [$box xMax] > $fence_lo && [$box xMin] < $fence_hi} { lappend fence_rows $row }
}
set fence_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $fence_rows]
set site [expr {round($site_width * $dbu)}]
# two free sites between neighbours, for the placement padding of one a side
set gap [expr {2 * $site}]
set waiting $dispatch
foreach row $fence_rows {
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || [$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
    lappend taken [list [expr {[$other xMin] - $gap}] [expr {[$other xMax] + $gap}]]
  }
  set x [expr {max($fence_lo + ([$box xMin] - $fence_lo) % $site, [$box xMin])}]
  set row_end [expr {min($fence_hi, [$box xMax])}]
  while {[llength $waiting] > 0 && $x + $dispatch_master_width <= $row_end} {
    set inst [lindex $waiting 0]
    set cell_width [[$inst getMaster] getWidth]
    set clear 1
    foreach span $taken {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $cell_width} { set clear 0; set x [lindex $span 1] }
    }
    if {!$clear} continue
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set waiting [lrange $waiting 1 end]
    set x [expr {$x + $cell_width + $gap}]
  }
}
if {[llength $waiting] > 0} { error "[llength $waiting] dispatch registers do not fit the fence" }
puts [format "dispatch: %d registers fixed in a %.1f x %.1f um fence at the band's south edge" \
  [llength $dispatch] $dispatch_width $dispatch_depth]

# pins
source flow/pins.tcl
set rows [concat row_valid row_ready [lsort -dictionary [pin_names row_data*]]]
set half [expr {[llength $rows] / 2}]
place_edge_pins north M5 [concat [lrange $rows 0 [expr {$half - 1}]] rst_n] clk [lrange $rows $half end] $row_pin_stride

set results [concat res_valid res_ready res_pass [lsort -dictionary [pin_names res_hit*]] \
  [lsort -dictionary [pin_names res_sideband*]]]
place_window_pins east M4 [expr {$band_bottom + 1}] [expr {$height - 1}] $results

# APB and scan share the upper half of the west band edge. The lower half is
# kept free for the install pins that move there later.
set west_split [expr {$band_bottom + $band_height / 2}]
set apb [concat [lsort -dictionary [pin_names apb_*]] [lsort -dictionary [pin_names scan_*]]]
place_window_pins west M4 [expr {$west_split + 0.5}] [expr {$height - 1}] $apb

set install [concat ins_valid ins_ready [lsort -dictionary [pin_names ins_addr*]] \
  [lsort -dictionary [pin_names ins_block*]]]
place_window_pins south M5 [expr {$slice_width + 0.5}] [expr {$east_x - 0.5}] $install
check_all_pins_placed

global_connect
check_macros $macro_boundary
check_supplies

repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

global_connect

# report and checkpoint
set placed_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr placed_cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set band_area [expr {$width * $band_height}]
set report [open $out/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, band %.3f x %.3f um" $width $height $width $band_height]
puts $report [format "cells %d, cell area %.1f um2 (taps and ties included), slices and SRAMs %.1f um2" \
  $placed_cells $cell_area $macro_area]
puts $report [format "band utilization %.1f%% (cells and sideband SRAMs over the band)" \
  [expr {100 * ($cell_area + 2 * $side_width * $side_height) / $band_area}]]
close $report
puts [exec cat $out/floorplan.rpt]

write_db $out/floorplan.odb
