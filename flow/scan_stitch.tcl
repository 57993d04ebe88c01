# Scan chains stitched by location after global placement

source flow/setup.tcl
read_db $out/gplace.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The port or the clock gate chain behind a clock pin. Gated clocks belong
# to the clock that feeds the gate.
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} { return $clock_roots($name) }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [set clock_roots($name) [$bterm getName]] }
  }
  set driver [driver_of $net]
  if {$driver eq ""} { error "clock net $name has no driver" }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    set input [[$driver getInst] findITerm CLK]
  } elseif {[string match BUF* $master]} {
    set input [[$driver getInst] findITerm A]
  } else {
    error "clock net $name is driven by $master, which the stitch does not trace"
  }
  return [set clock_roots($name) [clock_root [$input getNet]]]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Unhook an SI or scan_out from its tie cell, and drop the cell once it drives nothing.
proc release_tie {iterm_or_bterm} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} return
  set driver [driver_of $net]
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "[$net getName] is not a tie net, so the design looks stitched already"
  }
  $iterm_or_bterm disconnect
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# centre of a cell, a cell pin or a port, in dbu
proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest row site to a point, off the placement blockages. The top's
# channels take buffers only, so a lockup for a slice pin that faces a
# channel goes to the nearest row outside it. Detailed placement settles
# overlaps later.
proc row_spot {x y width} {
  set block [ord::get_db_block]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  set best_distance 1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    set candidates [list $x]
    foreach area $blocked {
      lassign $area area_left area_bottom area_right area_top
      if {[$box yMax] <= $area_bottom || [$box yMin] >= $area_top} continue
      lappend candidates [expr {$area_left - $width}] $area_right
    }
    foreach candidate $candidates {
      set spot_x [expr {min(max($candidate, $low), $high)}]
      set spot_x [expr {$low + ($spot_x - $low) / $site_width * $site_width}]
      set free 1
      foreach area $blocked {
        lassign $area area_left area_bottom area_right area_top
        if {$spot_x + $width > $area_left && $spot_x < $area_right &&
            [$box yMax] > $area_bottom && [$box yMin] < $area_top} { set free 0 }
      }
      if {!$free} continue
      set distance [expr {abs($spot_x - $x) + abs([$box yMin] - $y)}]
      if {$distance < $best_distance} {
        set best [list $spot_x [$box yMin] [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no free row for a lockup latch near $x $y" }
  return $best
}

set lockup_master [find_master DLLx1_ASAP7_75t_L]

proc add_lockup {chain number d_net q_net clock_net near} {
  global lockup_master
  set block [ord::get_db_block]
  set name scan_lockup_${chain}_$number
  set latch [odb::dbInst_create $block $lockup_master $name]
  [$latch findITerm D] connect $d_net
  [$latch findITerm CLK] connect $clock_net
  if {$q_net eq ""} { set q_net [odb::dbNet_create $block ${name}_q] }
  [$latch findITerm Q] connect $q_net
  lassign [row_spot {*}$near [$lockup_master getWidth]] x y orient
  $latch setOrient $orient
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  puts [format "scan: %s at %.3f %.3f" $name [expr {$x / double([$block getDbUnitsPerMicron])}] \
    [expr {$y / double([$block getDbUnitsPerMicron])}]]
  return $q_net
}

# chains 0 to 7 on clk, chain 8 on apb_pclk
set chain_clocks {clk clk clk clk clk clk clk clk apb_pclk}
set chains {}
foreach clock $chain_clocks {
  set chain [llength $chains]
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL"} break
  if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} { error "no scan_out\[$chain\]" }
  if {[$block findBTerm $clock] eq "NULL"} { error "chain $chain has no $clock port" }
  lappend chains $chain
  lappend chains_of($clock) $chain
}
puts "scan: [llength $chains] chains at $level"

# Synchronizer flops may still be scan cells, since the swap only sees the
# cell type, but they stay off the chains with SI tied low.
set off_chain_patterns {*_sync.*}

# scan flops by clock
set skipped {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set off 0
  foreach pattern $off_chain_patterns {
    if {[string match $pattern $name]} { set off 1 }
  }
  if {$off} { lappend skipped $name; continue }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists chains_of($clock)]} { error "scan flop $name runs on $clock, which has no chain" }
  lappend flops_of($clock) [concat $inst [location $inst]]
}
puts "scan: [llength $skipped] synchronizer flops left off the chains: [lsort $skipped]"

# Hardened blocks in instance order. Each carries one segment of every core
# chain, and its own chain report gives the segment lengths.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    lappend blocks [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
  }
}
set blocks [lmap entry [lsort -index 0 -integer $blocks] {lindex $entry 1}]
foreach inst $blocks {
  set master [[$inst getMaster] getName]
  if {[info exists segments_of($master)]} continue
  set report_file [expr {[info exists ::env(BLOCK_BUILD)] ? $::env(BLOCK_BUILD) : "build"}]/$master/scan_chains.rpt
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*([0-9]+)\s+\S+\s+([0-9]+)\s+([0-9]+)\s} $line -> chain flops length]} {
      set segments_of($master,$chain) $length
    }
  }
  close $report
  set segments_of($master) 1
}
foreach chain $chains {
  set block_flops($chain) 0
  foreach inst $blocks {
    set key [[$inst getMaster] getName],$chain
    if {[lindex $chain_clocks $chain] ne "clk"} continue
    if {![info exists segments_of($key)]} { error "no length of chain $chain in [[$inst getMaster] getName]" }
    incr block_flops($chain) $segments_of($key)
  }
}

# Each clock's flops are cut into equal runs along a serpentine over the
# rows, and the chains through the blocks take fewer flops here when their
# block segments are longer, so that whole chains come out equal.
set row_box [[lindex [$block getRows] 0] getBBox]
set band [expr {10 * ([$row_box yMax] - [$row_box yMin])}]
foreach clock [array names chains_of] {
  if {![info exists flops_of($clock)]} { error "no scan flops on $clock" }
  set serpentine {}
  foreach flop $flops_of($clock) {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    lappend serpentine [list $inst [expr {$row % 2 ? -$x : $x}] $row $x $y]
  }
  set serpentine [lsort -integer -index 2 [lsort -real -index 1 $serpentine]]

  set total [llength $serpentine]
  foreach chain $chains_of($clock) { incr total $block_flops($chain) }
  set count [llength $chains_of($clock)]
  set start 0
  foreach chain $chains_of($clock) {
    set index [lsearch $chains_of($clock) $chain]
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set here [expr {$length - $block_flops($chain)}]
    if {$here < 1} { error "chain $chain has no room for flops at $level" }
    set run($chain) [lrange $serpentine $start [expr {$start + $here - 1}]]
    incr start $here
  }
  if {$start != [llength $serpentine]} { error "chains on $clock take $start of [llength $serpentine] flops" }
}

# Within a run, each next flop is the nearest one left, from the one
# nearest the chain's scan_in.
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 3] - $x) + abs([lindex $flop 4] - $y)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order [lindex $flop 0]
    lassign [lrange $flop 3 4] x y
  }
  return $order
}

set lines [list [format "%-5s %-8s %5s %6s %7s %8s  %-40s %s" chain clock flops length lockups wire_um first last]]
set lockup_total 0
foreach chain $chains {
  set clock [lindex $chain_clocks $chain]
  set clock_net [[$block findBTerm $clock] getNet]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set order [nearest_order $run($chain) {*}[location $scan_in]]
  set lockups 0

  # flop to flop wire, as a measure of the order
  set wire 0
  set previous [location $scan_in]
  foreach inst $order {
    set here [location $inst]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }

  # The segment here goes first, between scan_in and the first block. At a
  # level without blocks, scan_in only needs a net.
  set head [$scan_in getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $head
  }
  set into_blocks ""
  if {[lindex $chain_clocks $chain] eq "clk" && [llength $blocks] > 0} {
    set into_blocks [[lindex $blocks 0] findITerm "scan_in\[$chain\]"]
    set head [$into_blocks getNet]
    $into_blocks disconnect
  }
  set net $head
  foreach inst $order {
    set si [$inst findITerm SI]
    release_tie $si
    $si connect $net
    set net [output_net [$inst findITerm QN] scan_${chain}_[$inst getId]]
  }
  set last [lindex $order end]

  # lockup ahead of each block, clocked here, near whatever drives it
  set near [location $last]
  foreach inst $blocks {
    if {$into_blocks eq ""} break
    set pin [$inst findITerm "scan_in\[$chain\]"]
    if {$inst ne [lindex $blocks 0]} {
      set net [$pin getNet]
      set near [location [driver_of $net]]
      $pin disconnect
    }
    set net [add_lockup $chain [incr lockups] $net "" $clock_net $near]
    $pin connect $net
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
  }

  # The RTL ties scan_out low. A block's chains end on their last flop, and
  # the level above puts a lockup at every block pin and ahead of its own
  # scan_out ports. A lockup at the block's end would launch scan_out on the
  # falling edge, too late for the top to reach its pins within the port budget.
  if {[llength $blocks] == 0} {
    release_tie $scan_out
    $scan_out connect $net
  } else {
    set tail [$scan_out getNet]
    if {$into_blocks eq ""} {
      release_tie $scan_out
      set tail [odb::dbNet_create $block "scan_out\[$chain\]"]
      $scan_out connect $tail
    } else {
      set driver [driver_of $tail]
      if {$driver eq ""} { error "scan_out\[$chain\] has no driver" }
      set near [location $driver]
      $driver disconnect
      set net [odb::dbNet_create $block scan_lockup_${chain}_[expr {$lockups + 1}]_d]
      $driver connect $net
    }
    add_lockup $chain [incr lockups] $net $tail $clock_net $near
  }
  incr lockup_total $lockups

  lappend lines [format "%-5d %-8s %5d %6d %7d %8.0f  %-40s %s" $chain $clock [llength $order] \
    [expr {[llength $order] + $block_flops($chain)}] $lockups [expr {$wire / double($dbu)}] \
    [[lindex $order 0] getName] [$last getName]]
}
puts "scan: $lockup_total lockup latches"
puts [join $lines "\n"]

write_db $out/scan.odb
write_verilog $out/scan.v
set report [open $out/scan_chains.rpt w]
puts $report [join $lines "\n"]
close $report
