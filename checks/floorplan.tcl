# Usage: LEVEL=rfp_slice|rfp ODB=build/LEVEL/gplace.odb [STAGE=gplace] openroad -exit -no_init -threads 4 checks/floorplan.tcl

set check_name floorplan
source checks/common.tcl

set level [require_env LEVEL]
if {$level ni {rfp_slice rfp}} { check_error "LEVEL is '$level', not rfp_slice or rfp" }
set odb [require_file [env_or ODB build/$level/gplace.odb]]
set stages {floorplan gplace scan place cts grt route final}
set stage [env_or STAGE [file rootname [file tail $odb]]]
if {$stage ni $stages} { check_error "stage '$stage' of $odb unknown, give STAGE as one of: $stages" }
set stage_index [lsearch $stages $stage]

# the specification's outline figures
set target_aspect 1.4
set aspect_tolerance 0.01
set target_utilization 0.53
set utilization_low 0.51
set utilization_high 0.55
set channel_limit 10.0
set slice_pin_layer M5
set top_layer [toml_value signoff/$level.limits.toml routing top_layer]

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { check_error "$odb holds no design" }
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set settings [read_settings $level]
puts "floorplan: $level at $stage from $odb"

proc um {value} { return [expr {$value / double($::dbu)}] }

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {[[$block getCoreArea] dx] <= 0} { check_error "$odb has no core area" }

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
if {[llength $cells] == 0} { check_error "$odb has no standard cells" }

# outline
if {$level eq "rfp_slice"} {
  if {[setting $settings aspect_ratio] != $target_aspect} {
    miss "settings: aspect_ratio is [setting $settings aspect_ratio], not $target_aspect"
  }
  set aspect [expr {$die_width / $die_height}]
  figure outline_aspect [format %.4f $aspect]
  puts [format "outline: %.3f x %.3f um" $die_width $die_height]
  if {abs($aspect / $target_aspect - 1) > $aspect_tolerance} {
    miss [format "outline aspect %.4f is more than 1%% from %.1f" $aspect $target_aspect]
  }
} else {
  if {[setting $settings slice_channel] > $channel_limit} {
    miss "settings: slice_channel [setting $settings slice_channel] um is over $channel_limit um"
  }
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "rfp_slice"} { lappend slices $inst }
  }
  if {[llength $slices] != 4} { miss "[llength $slices] slices placed, not 4" }
  # Gaps between neighbouring slices: side by side where they share rows,
  # one above the other where they share columns.
  set widest 0.0
  foreach first $slices {
    set a [$first getBBox]
    foreach second $slices {
      set b [$second getBBox]
      if {[$b xMin] >= [$a xMax] && [$b yMin] < [$a yMax] && [$a yMin] < [$b yMax]} {
        set gap [um [expr {[$b xMin] - [$a xMax]}]]
      } elseif {[$b yMin] >= [$a yMax] && [$b xMin] < [$a xMax] && [$a xMin] < [$b xMax]} {
        set gap [um [expr {[$b yMin] - [$a yMax]}]]
      } else {
        continue
      }
      set widest [expr {max($widest, $gap)}]
      if {$gap > $channel_limit} {
        miss [format "channel between %s and %s is %.3f um" [$first getName] [$second getName] $gap]
      }
    }
  }
  figure channel_max_um [format %.3f $widest]

  # Channels hold buffers only. A cell whose centre lies between two slices
  # is in one.
  set channel_logic 0
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|TAPCELL|FILLER|DECAP|TIE)} $name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set between 0
    foreach first $slices {
      set a [$first getBBox]
      foreach second $slices {
        set b [$second getBBox]
        if {$x > [$a xMax] && $x < [$b xMin] && $y > max([$a yMin], [$b yMin]) && $y < min([$a yMax], [$b yMax])} { set between 1 }
        if {$y > [$a yMax] && $y < [$b yMin] && $x > max([$a xMin], [$b xMin]) && $x < min([$a xMax], [$b xMax])} { set between 1 }
      }
    }
    if {!$between} continue
    incr channel_logic
    if {$channel_logic <= 10 && $stage ni {floorplan gplace scan}} { miss "cell [$inst getName] ($name) stands in a channel" }
  }
  figure channel_logic_cells $channel_logic
  if {$channel_logic > 10 && $stage ni {floorplan gplace scan}} { miss "[expr {$channel_logic - 10}] more logic cells in channels" }
}

# utilization
# The tie cells that hold SI low stand in for chain wiring, so the scan
# netlist figure leaves them out, as the floorplan does when it sizes the core.
proc area_sums {block} {
  set cell_area 0.0
  set tie_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[physical_only [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {![string match TIE* [$master getName]]} continue
    set si_only 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getBTerms]] > 0} { set si_only 0 }
      foreach load [$net getITerms] {
        if {$load ne $iterm && [[$load getMTerm] getName] ne "SI"} { set si_only 0 }
      }
    }
    if {$si_only} { set tie_area [expr {$tie_area + $area}] }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  puts [format "utilization: %s: cells %.1f um2 (SI ties %.1f), macros %.1f um2, core %.1f um2" \
    [$block getName] $cell_area $tie_area $macro_area $core_area]
  return [list $cell_area $tie_area $macro_area $core_area]
}

# The band holds on the scan netlist, which only the floorplan database
# still has, because timing-driven global placement already adds buffers.
if {$stage eq "floorplan"} {
  set floorplan_block $block
} else {
  set floorplan_odb [require_file [env_or FLOORPLAN_ODB build/$level/floorplan.odb]]
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set floorplan_block [[$floorplan_db getChip] getBlock]
  if {[$floorplan_block getName] ne [$block getName]} {
    check_error "$floorplan_odb holds [$floorplan_block getName], not [$block getName]"
  }
}
lassign [area_sums $floorplan_block] cell_area tie_area macro_area floorplan_core
set scan_utilization [expr {($cell_area - $tie_area + $macro_area) / $floorplan_core}]
figure utilization_scan_netlist_pct [format %.2f [expr {100 * $scan_utilization}]]
if {$level eq "rfp_slice"} {
  if {[setting $settings target_utilization] != $target_utilization} {
    miss "settings: target_utilization is [setting $settings target_utilization], not $target_utilization"
  }
  if {$scan_utilization < $utilization_low || $scan_utilization > $utilization_high} {
    miss [format "utilization %.2f%% on the scan netlist is outside %.0f to %.0f%%" \
      [expr {100 * $scan_utilization}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
  }
}
if {$stage ne "floorplan"} {
  lassign [area_sums $block] cell_area tie_area macro_area core_area
  figure utilization_${stage}_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# keep-outs
# Rows must stop at every halo, so no legal cell can enter one. Cells are
# judged where they are legal, which global placement alone is not.
lassign [setting $settings macro_halo] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set halos {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$macro getName]]
}

proc inside_halo {x0 y0 x1 y1} {
  foreach halo $::halos {
    lassign $halo hx0 hy0 hx1 hy1 name
    if {$x1 > $hx0 && $x0 < $hx1 && $y1 > $hy0 && $y0 < $hy1} { return $name }
  }
  return ""
}

set row_intrusions 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set macro [inside_halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$macro ne ""} {
    incr row_intrusions
    if {$row_intrusions <= 10} { miss "row [$row getName] runs into the halo of $macro" }
  }
}
if {[llength [$block getRows]] == 0} { check_error "$odb has no rows" }

set legal [expr {$stage ni {floorplan gplace scan}}]
set intrusions 0
set unlegalized 0
set unplaced 0
foreach inst $cells {
  set status [$inst getPlacementStatus]
  if {$status in {NONE UNPLACED}} { incr unplaced; continue }
  set box [$inst getBBox]
  set macro [inside_halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$macro eq ""} continue
  if {!$legal && $status ni {FIRM LOCKED COVER}} { incr unlegalized; continue }
  incr intrusions
  if {$intrusions <= 10} { miss "cell [$inst getName] lies inside the halo of $macro" }
}
if {$intrusions > 10} { miss "[expr {$intrusions - 10}] more cells inside macro halos" }
if {$unplaced > 0 && $stage ne "floorplan"} {
  miss "$unplaced standard cells are not placed, so their keep-outs cannot be judged"
}
figure halo_intrusions [expr {$row_intrusions + $intrusions}]
if {!$legal} {
  puts "keep-outs: $unlegalized cells not yet legalized overlap a halo, fixed cells judged"
}

# pin sides
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set band_bottom [$die yMax]
set mouth_west [$die xMin]
set mouth_east [$die xMax]
if {$level eq "rfp"} {
  # The band is what lies above the slices, and the install pins enter
  # between the west and east slice columns.
  set band_bottom 0
  foreach inst $slices { set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}] }
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box xMax] <= $centre_x} { set mouth_west [expr {max($mouth_west, [$box xMax])}] }
    if {[$box xMin] >= $centre_x} { set mouth_east [expr {min($mouth_east, [$box xMin])}] }
  }
  puts [format "pins: band from %.3f um, install mouth %.3f to %.3f um" \
    [um $band_bottom] [um $mouth_west] [um $mouth_east]]
}

set pins 0
set misplaced 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr pins
  set shapes [pin_shapes $bterm]
  if {[llength $shapes] == 0} { miss "pin $name has no shape"; incr misplaced; continue }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set north [expr {$y1 == [$die yMax]}]
    set south [expr {$y0 == [$die yMin]}]
    set east [expr {$x1 == [$die xMax]}]
    set west [expr {$x0 == [$die xMin]}]
    set in_band [expr {$y0 >= $band_bottom}]
    set problem ""
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      set problem "on $layer, above $top_layer"
    } elseif {$level eq "rfp_slice"} {
      set problems {}
      if {!$north} { lappend problems "not on the north edge" }
      if {$layer ne $slice_pin_layer || $layer ne [setting $settings pin_layer]} { lappend problems "on $layer, not $slice_pin_layer" }
      set problem [join $problems " and "]
    } elseif {[string match row_* $name]} {
      if {!$north} { set problem "not on the band's north edge" }
    } elseif {[string match res_* $name]} {
      if {!$east || !$in_band} { set problem "not on the band's east edge" }
    } elseif {[string match apb_* $name] || [string match scan_* $name]} {
      if {!$west || !$in_band} { set problem "not on the band's west edge" }
    } elseif {[string match ins_* $name]} {
      if {!$south || $x0 < $mouth_west || $x1 > $mouth_east} { set problem "not on the south edge at the channel's mouth" }
    } elseif {$name in {clk rst_n}} {
      set offset [expr {abs(($x0 + $x1) / 2.0 - $centre_x)}]
      if {!$north || $offset > 0.05 * [$die dx]} { set problem [format "not at the north centre (%.1f um off)" [um $offset]] }
    } else {
      set problem "has no window"
    }
    if {$problem ne ""} {
      incr misplaced
      if {$misplaced <= 10} { miss "pin $name $problem" }
      break
    }
  }
}
if {$misplaced > 10} { miss "[expr {$misplaced - 10}] more pins misplaced" }
if {$pins == 0} { check_error "$odb has no signal pins" }
figure pins_misplaced $misplaced
puts "pins: $pins signal pins"

# macro orientation
# Which way a macro's pins face, from the centre of its signal pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $x}]
    incr count
  }
  if {$count == 0} { return none }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set wrong_orientation 0
if {$level eq "rfp_slice"} {
  set bank_master [setting $settings bank_master]
  array set bank_rows {}
  set bank_count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    lappend bank_rows([[$inst getBBox] yMin]) [list [[$inst getBBox] xMin] $inst]
    incr bank_count
  }
  if {$bank_count != 8} { miss "$bank_count banks of $bank_master, not 8" }
  foreach y [lsort -integer [array names bank_rows]] {
    set row [lsort -integer -index 0 $bank_rows($y)]
    if {[llength $row] != 4} { miss "bank row at [um $y] um holds [llength $row] banks, not 4"; continue }
    # west and east bank of each facing pair, twice across the row
    foreach entry $row orient {MY R0 MY R0} side {east west east west} {
      set inst [lindex $entry 1]
      set found_orient [$inst getOrient]
      set found_side [pin_side $inst]
      if {$found_orient ne $orient || $found_side ne $side} {
        incr wrong_orientation
        miss "bank [$inst getName] is $found_orient with pins facing $found_side, not $orient facing $side"
      }
    }
  }
} else {
  foreach inst $slices {
    if {[$inst getOrient] ne "R0"} {
      incr wrong_orientation
      miss "slice [$inst getName] is [$inst getOrient], not R0"
    }
  }
  set side_master [setting $settings side_master]
  set side_count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $side_master} continue
    incr side_count
    set box [$inst getBBox]
    if {[$box yMin] < $band_bottom || [$box xMin] < [$die xMin] + 0.75 * [$die dx]} {
      incr wrong_orientation
      miss "sideband SRAM [$inst getName] is not at the band's east end"
    }
    # mirrored, so that the pins face east to the result column
    if {[$inst getOrient] ne "MY" || [pin_side $inst] ne "east"} {
      incr wrong_orientation
      miss "sideband SRAM [$inst getName] is [$inst getOrient] with its pins facing [pin_side $inst], not MY facing the result column"
    }
  }
  if {$side_count != 2} { miss "$side_count sideband SRAMs of $side_master, not 2" }
}
figure macros_misoriented $wrong_orientation

# scan flops
proc is_flop {master_name} { return [regexp {^(DFF|SDF)} $master_name] }
proc is_scan_flop {master_name} { return [string match SDFH* $master_name] }
proc is_latch {master_name} { return [regexp {^(DHL|DLL)} $master_name] }
proc is_async {master_name} { return [string match DFFASRHQN* $master_name] }
proc is_synchronizer {name} { return [regexp {(^|[./])u_[A-Za-z0-9_]*_sync[./]} $name] }

set scan_flops {}
set plain_wrong 0
set flop_count 0
set synchronizers {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name]} continue
  incr flop_count
  set name [$inst getName]
  if {[is_synchronizer $name]} {
    lappend synchronizers $inst
    continue
  }
  if {[is_async $master_name]} continue
  if {[is_scan_flop $master_name]} {
    lappend scan_flops $inst
  } else {
    incr plain_wrong
    if {$plain_wrong <= 10} { miss "flop $name is $master_name, not a scan flop" }
  }
}
if {$plain_wrong > 10} { miss "[expr {$plain_wrong - 10}] more flops are not scan flops" }
if {$flop_count == 0} { check_error "$odb has no flops" }
figure scan_flops [llength $scan_flops]
figure flops_not_scan $plain_wrong
puts "scan: $flop_count flops, [llength $scan_flops] scan flops, [llength $synchronizers] synchronizer flops"

# chains
# Buffers and inverters that repair puts on a chain are passed through.
proc is_repeater {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

# What drives a net, through repeaters: a kind and an object.
proc chain_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list none NULL] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq "NULL"} { return [list none NULL] }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_repeater $inst]} { set net [[input_iterm $inst] getNet]; continue }
    if {[string match TIE* $master_name]} { return [list tie $inst] }
    if {[is_flop $master_name]} { return [list flop $inst] }
    if {[is_latch $master_name] && [string match scan_lockup* [$inst getName]]} { return [list lockup $inst] }
    if {[[$inst getMaster] isBlock]} { return [list block $driver] }
    return [list other $inst]
  }
  return [list other NULL]
}

# The chain element after a net, through repeaters: SI of a scan flop, D of
# a lockup latch, a slice's scan_in pin or a scan_out port.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} continue
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master_name [[$inst getMaster] getName]
      if {[is_repeater $inst]} {
        foreach output [output_iterms $inst] { lappend nets [$output getNet] }
      } elseif {[is_scan_flop $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_latch $master_name] && [string match scan_lockup* [$inst getName]] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      }
    }
  }
  return $found
}

set stitched 0
set tied 0
set other_source 0
foreach inst [concat $scan_flops $synchronizers] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  lassign [chain_source [$si getNet]] kind object
  switch $kind {
    port - flop - lockup - block { incr stitched }
    tie { incr tied }
    default {
      incr other_source
      if {$other_source <= 10} { miss "SI of [$inst getName] is driven by $kind, not a chain" }
    }
  }
}
figure scan_si_stitched $stitched
puts "chains: $stitched SI pins stitched, $tied tied"

set chains_required [expr {$stage_index >= [lsearch $stages scan]}]
if {$stitched == 0 && !$chains_required} {
  puts "chains: not stitched yet at $stage, chain count not judged"
} else {
  set expected [expr {$level eq "rfp" ? 9 : 8}]
  set on_chain [dict create]
  set complete 0
  set scan_inputs {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} { lappend scan_inputs [$bterm getName] }
  }
  foreach start [lsort -dictionary $scan_inputs] {
    set bterm [$block findBTerm $start]
    regexp {\[([0-9]+)\]} $start -> index
    set net [$bterm getNet]
    set length 0
    set slices_passed {}
    set ended ""
    for {set step 0} {$step < 100000} {incr step} {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        set ended [expr {[llength $next] == 0 ? "breaks after $length flops" : "forks after $length flops"}]
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} { set ended [$object getName]; break }
      if {$kind eq "block"} {
        set slice [$object getInst]
        set pin [[$object getMTerm] getName]
        regexp {\[([0-9]+)\]} $pin -> bit
        lappend slices_passed [$slice getName]
        set exit [$slice findITerm "scan_out\[$bit\]"]
        if {$exit eq "NULL"} { set ended "enters [$slice getName] with no way out"; break }
        set net [$exit getNet]
        continue
      }
      if {[dict exists $on_chain [$object getName]]} { set ended "meets [$object getName] twice"; break }
      dict set on_chain [$object getName] $start
      if {$kind eq "flop"} { incr length }
      set net [[lindex [output_iterms $object] 0] getNet]
    }
    set problem ""
    if {![string match scan_out* $ended]} {
      set problem $ended
    } elseif {$ended ne "scan_out\[$index\]"} {
      set problem "ends at $ended"
    } elseif {$length == 0} {
      set problem "reaches $ended without a flop of $level"
    } elseif {$level eq "rfp" && $index < 8 && [llength [lsort -unique $slices_passed]] != 4} {
      set problem "passes [llength [lsort -unique $slices_passed]] slices, not 4"
    } elseif {$level eq "rfp" && $index == 8 && [llength $slices_passed] > 0} {
      set problem "passes a slice, though it is the APB chain"
    }
    if {$problem ne ""} {
      miss "chain from $start $problem"
    } else {
      incr complete
      puts "chains: $start to $ended, $length flops here, [llength $slices_passed] slice segments"
    }
  }
  figure scan_chains $complete
  if {$complete != $expected} { miss "$complete complete chains, not $expected" }
  set off_chain 0
  foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} { incr off_chain }
  }
  if {$off_chain > 0} { miss "$off_chain scan flops are on no chain" }
  foreach inst $synchronizers {
    if {[dict exists $on_chain [$inst getName]]} { miss "synchronizer flop [$inst getName] is on a chain" }
  }
}
foreach inst $synchronizers {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    puts "note: synchronizer flop [$inst getName] is a scan flop"
  }
}

# routing layers
if {[setting $settings top_routing_layer] ne $top_layer} {
  miss "settings: top_routing_layer is [setting $settings top_routing_layer], not $top_layer"
}
set decoder [odb::dbWireDecoder]
set routed 0
set high_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  set highest 0
  # opcode 12 ends the wire
  while {[set opcode [$decoder next]] != 12} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} { set highest [expr {max($highest, [$layer getRoutingLevel])}] }
  }
  if {$highest > $top_level} {
    incr high_nets
    if {$high_nets <= 10} { miss "net [$net getName] is routed above $top_layer" }
  }
}
if {$high_nets > 10} { miss "[expr {$high_nets - 10}] more nets routed above $top_layer" }
if {$stage_index >= [lsearch $stages route] && $routed == 0} {
  miss "no signal net is routed at $stage"
}
figure nets_above_top_layer $high_nets
puts "routing: $routed routed signal nets read, top layer $top_layer"

finish "the floorplan and scan targets of $level at $stage"
