# Clock tree on the placed design, then timing repair against the propagated clock

source flow/setup.tcl
source flow/checks.tcl
source flow/clock_report.tcl
source flow/settings/${level}_route.tcl
read_timing_views
read_db $out/place.odb
read_constraints $::env(SDC)
set block [ord::get_db_block]

# register groups by location: points are {pin x y}, split in halves along the
# longer side until none spans more than the limit
proc span_of {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc split_points {points limit} {
  lassign [span_of $points] width height
  if {$width + $height <= $limit || [llength $points] < 2} { return [list $points] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_points [lrange $sorted $half end] $limit]]
}
proc centre_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points { set x [expr {$x + [lindex $point 1]}]; set y [expr {$y + [lindex $point 2]}] }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# A level's own steps on the placed design before the tree, named by its
# settings; the Makefile lists them among the stage's inputs.
if {[info exists pre_tree_steps]} {
  foreach step $pre_tree_steps { source $step }
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops, so their clock pins wait off the net until the
# register tree is built. The slices' clock pins wait too, for a branch of
# their own.
set held {}
set slice_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "rfp_slice"} {
    lappend slice_pins [$inst findITerm clk]
    [$inst findITerm clk] disconnect
    continue
  }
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
set cluster_args {}
if {[info exists sink_cluster_size]} {
  set cluster_args [list -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter]
}
if {![info exists clock_tree_args]} { set clock_tree_args {} }
clock_tree_synthesis -root_buf $clock_buffer -buf_list $buffers -sink_clustering_enable \
  {*}$cluster_args {*}$clock_tree_args -apply_ndr none
repair_clock_nets

# whether a buffer's input reaches the clock port through buffers alone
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

# trunk buffers off the banks
# Told to ignore the banks, the tree builder leaves trunk buffers on them,
# and the legalizer would push each to the nearer channel, which put up to
# 40 um of detour on one half of the tree. They go straight north of their
# bank column instead, which lengthens both halves alike.
if {"-no_obstruction_aware" in $clock_tree_args} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks [$inst getBBox] }
  }
  set clearance [expr {int([lindex $macro_halo 1] * 1000) + 300}]
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]] || ![ungated_leaf $inst]} continue
    set trunk 1
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$sink getMTerm] getIoType] eq "INPUT" && ![regexp {^(clkbuf|delaybuf)} [[$sink getInst] getName]]} { set trunk 0 }
    }
    if {!$trunk} continue
    lassign [$inst getLocation] x y
    set top ""
    foreach box $banks {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set top [$box yMax] }
    }
    if {$top eq ""} continue
    foreach box $banks {
      if {$x >= [$box xMin] && $x <= [$box xMax] && [$box yMax] > $top} { set top [$box yMax] }
    }
    $inst setLocation $x [expr {$top + $clearance}]
    puts [format "clock trunk: %s moved north from %.1f to %.1f um" [$inst getName] \
      [expr {$y / 1000.0}] [expr {($top + $clearance) / 1000.0}]]
  }
}

# register leaves, never one behind a clock gate or one that feeds gates
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated_leaf $inst]} continue
  set flops 0
  set gates 0
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
    set master [[$sink getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      incr gates
    } elseif {[[$sink getMTerm] getName] eq "CLK" && $master ne [$inst getMaster]} {
      incr flops
    }
  }
  if {$flops == 0 || $gates > 0} continue
  set box [$inst getBBox]
  lappend leaves [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# stray leaf sinks
# The tree builder left a few registers on leaves up to 110 um away, beside
# clusters of their own, and those leaves reached 151.8 ps of slew at SS and
# the unit's latest clock pin (run 48). Where the settings give a reach, a
# register further than that from its leaf's driver moves to the nearest
# register leaf.
proc leaf_distance {leaf x y} {
  lassign $leaf inst leaf_x leaf_y
  return [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
}
if {[info exists leaf_reach]} {
  set reach [expr {round($leaf_reach * 1000)}]
  set moved 0
  foreach leaf $leaves {
    set net [[[lindex $leaf 0] findITerm Y] getNet]
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getIoType] ne "INPUT" || [[$sink getMTerm] getName] ne "CLK"} continue
      lassign [$sink getAvgXY] found x y
      if {[leaf_distance $leaf $x $y] <= $reach} continue
      set best ""
      set best_distance 1e30
      foreach other $leaves {
        set distance [leaf_distance $other $x $y]
        if {$distance < $best_distance} { set best $other; set best_distance $distance }
      }
      if {[lindex $best 0] eq [lindex $leaf 0]} continue
      $sink disconnect
      $sink connect [[[lindex $best 0] findITerm Y] getNet]
      incr moved
      puts [format "leaf reach: %s from %s (%.1f um) to %s (%.1f um)" [[$sink getInst] getName] \
        [[lindex $leaf 0] getName] [expr {[leaf_distance $leaf $x $y] / 1000.0}] \
        [[lindex $best 0] getName] [expr {$best_distance / 1000.0}]]
    }
  }
  puts "leaf reach: $moved registers moved to a nearer leaf"
}

# long gated leaves
# Behind the retire window's gates, the tree builder drove an entry's 11 to
# 14 registers over up to 124 um of net, with 103.4 ps of slew at SS (run
# 48). Where the settings give a span, the registers of a leaf behind a gate
# whose net spans more are split into groups no wider than the span, each
# with a buffer of its own, so that every register of the leaf is one
# buffer later alike.
# A copy of a leaf buffer, fed from the same net, takes a group of its registers.
proc leaf_copy {driver group name x y} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach point $group {
    set iterm [sta::sta_to_db_pin [lindex $point 0]]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}

# A leaf net's register clock pins as {pin x y}, or nothing where the net
# drives anything else. The tree builder's dummy loads stay on the net.
proc leaf_points {net timing_pin} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
    if {![dict exists $timing_pin $iterm]} { error "leaf: no timing pin for [[$iterm getInst] getName]/CLK" }
    lassign [$iterm getAvgXY] found x y
    lappend points [list [dict get $timing_pin $iterm] $x $y]
  }
  return $points
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

# A register's name from the database holds escaped brackets that get_pins
# reads as a pattern: named so, run 53's groups found no pins, and no
# buffer was placed. The timing pins are therefore found from the database
# pins of the registers' clock pins.
set timing_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict set timing_pin [sta::sta_to_db_pin $pin] $pin
}

if {[info exists gated_leaf_span]} {
  set limit [expr {round($gated_leaf_span * 1000)}]
  set split 0
  set groups 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    # Counted as other sinks, the tree builder's dummy loads kept a window
    # entry's leaf of 10 registers over 63 um whole, at 62.2 ps of slew at
    # TT (run 79), so leaf_points passes over them.
    set points [leaf_points $net $timing_pin]
    if {$driver eq "" || [llength $points] < 2} continue
    if {![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} continue
    if {[regexp {^BUF} [[$driver getMaster] getName]] && [ungated_leaf $driver]} continue
    lassign [span_of $points] width height
    if {$width + $height <= $limit} continue
    incr split
    # Below the gate's own tree each group gets a copy of the leaf buffer,
    # fed from the same net, so that the split adds no level. Run 80's first
    # trial put a BUFx4 after the leaf buffer instead, and those registers
    # came 55 ps after the top's mean.
    set clone [regexp {^BUF} [[$driver getMaster] getName]]
    set parts [split_points $points $limit]
    set first 1
    foreach group $parts {
      lassign [centre_of $group] x y
      if {$clone && $first} {
        $driver setLocation $x $y
        set first 0
        continue
      }
      set name gated_leaf_[incr groups]
      if {$clone} {
        leaf_copy $driver $group $name $x $y
      } else {
        insert_buffer -buffer_cell $gated_leaf_buffer -load_pins [lmap point $group {lindex $point 0}] \
          -buffer_name $name -net_name ${name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
    }
    set nets {}
    foreach group $parts {
      set group_nets [lsort -unique [lmap point $group {[[sta::sta_to_db_pin [lindex $point 0]] getNet] getName}]]
      if {[llength $group_nets] != 1} { error "gated leaf: a group of [$net getName] lies on [llength $group_nets] nets" }
      lappend nets {*}$group_nets
    }
    if {[llength [lsort -unique $nets]] != [llength $parts] || (!$clone && [$net getName] in $nets)} {
      error "gated leaf: [$net getName] was not split into [llength $parts] nets"
    }
    puts [format "gated leaf: %s, %d registers over %.1f um, split in %d" [$net getName] [llength $points] \
      [expr {($width + $height) / 1000.0}] [llength [split_points $points $limit]]]
  }
  puts "gated leaf: $split nets split, $groups buffers"
}

# SRAM clock pins
# A bank's clock pin carries about 25 fF, as much as 40 flops, and stands
# up to 30 um from the nearest leaf, so on a leaf it slowed that leaf's
# flops and reached 75 ps of slew. Where the settings name a buffer, each
# pin gets one of its own at the bank's edge, fed from the net above the
# nearest leaf, so the bank is clocked at the depth of the flops.
foreach entry $held {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best eq ""} { error "no leaf clock net for [[$iterm getInst] getName]" }
  set sram [$iterm getInst]
  set pin "[$sram getName]/[[$iterm getMTerm] getName]"
  if {![info exists sram_clock_buffer]} {
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "sram clock: %s on %s, %.1f um away" $pin [[[$best findITerm Y] getNet] getName] \
      [expr {$best_distance / 1000.0}]]
    continue
  }
  $iterm connect [[$best findITerm A] getNet]
  set box [$sram getBBox]
  set buffer_x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 3000 : [$box xMax] + 3000}]
  set name sram_clock_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin] -buffer_name $name \
    -net_name ${name}_net -location [list [expr {$buffer_x / 1000.0}] [expr {$y / 1000.0}]]
  puts [format "sram clock: %s through %s from %s, %.1f um from the leaf" $pin $name \
    [[[$best findITerm A] getNet] getName] [expr {$best_distance / 1000.0}]]
}

# gated branches against the free flops
# The tree builder balances the gates on its own estimate, and with the
# trunk legal the queue entries came out 10 to 30 ps ahead of the free
# flops. Each buffer that feeds gates whose flops run early by more than
# the margin gets a buffer ahead of it, which holds the gates' pin slew
# and adds about 18 ps at SS.
proc clock_sinks_below {output} {
  set found {}
  if {[$output getNet] eq "NULL"} { return {} }
  foreach sink [[$output getNet] getITerms] {
    if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
    set inst [$sink getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[clock_sinks_below [$inst findITerm Y]]
    } else {
      lappend found [get_pins "[$inst getName]/[[$sink getMTerm] getName]"]
    }
  }
  return $found
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
if {[info exists gate_trim_buffer]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set free_flops {}
  foreach leaf $leaves {
    foreach pin [clock_sinks_below [[lindex $leaf 0] findITerm Y]] {
      if {![get_property [get_cells -of_objects $pin] is_macro]} { lappend free_flops $pin }
    }
  }
  set free_mean [mean_arrival $free_flops]
  set trimmed 0
  for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    foreach net [$block getNets] {
      set gates {}
      set driver ""
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[[$sink getMTerm] getIoType] eq "OUTPUT"} { set driver $inst }
        if {[string match ICG* [[$inst getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} { lappend gates $inst }
      }
      if {[llength $gates] == 0 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
      set flops {}
      foreach gate $gates { lappend flops {*}[clock_sinks_below [$gate findITerm GCLK]] }
      if {[llength $flops] == 0} continue
      set early [expr {$free_mean - [mean_arrival $flops]}]
      if {$early < $gate_trim_margin} continue
      lassign [$driver getLocation] x y
      set name clktrim_[incr trimmed]
      insert_buffer -buffer_cell $gate_trim_buffer -load_pins [get_pins "[$driver getName]/A"] -buffer_name $name \
        -net_name ${name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      puts [format "clock trim: %s ahead of %s and %d gates, %.1f ps early" $name [$driver getName] [llength $gates] $early]
      incr inserted
    }
    if {$inserted == 0} break
    estimate_parasitics -placement
  }
}

# slow leaves
# The tree builder's leaves are not built to the clock slew limit: on run
# 80's second try an ungated leaf read 52.8 ps at SS here, over the tree's
# target. Where the settings give a leaf target, a register leaf over it
# is split in two by location, the half farther from its buffer on a copy
# of that buffer, until none is over or three rounds have passed.
if {[info exists leaf_slew_target]} {
  set_propagated_clock [all_clocks]
  set copies 0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set slow {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
      set points [leaf_points $net $timing_pin]
      if {[llength $points] < 2} continue
      set worst 0.0
      foreach point $points { set worst [expr {max($worst, [get_property [lindex $point 0] slew_max])}] }
      if {$worst > $leaf_slew_target} { lappend slow [list $driver $points $worst] }
    }
    if {[llength $slow] == 0} break
    foreach entry $slow {
      lassign $entry driver points worst
      lassign [span_of $points] width height
      set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
      set half [expr {[llength $sorted] / 2}]
      set near [lrange $sorted 0 [expr {$half - 1}]]
      set far [lrange $sorted $half end]
      lassign [$driver getLocation] x y
      lassign [centre_of $near] near_x near_y
      lassign [centre_of $far] far_x far_y
      if {abs($far_x - $x) + abs($far_y - $y) < abs($near_x - $x) + abs($near_y - $y)} {
        lassign [list $far $near] near far
        lassign [centre_of $far] far_x far_y
      }
      set name slow_leaf_[incr copies]
      leaf_copy $driver $far $name $far_x $far_y
      puts [format "slow leaf: %s, %.1f ps over %d registers, %d moved to %s" [$driver getName] $worst \
        [llength $points] [llength $far] $name]
    }
  }
  puts "slow leaf: $copies copies in [expr {min($round, 3)}] rounds"
}

# gated entries against the free registers
# The tree builder clocks the window's 72 gates as macros, on a tree of their
# own: on run 81's placement, after this whole stage, the entries' registers
# read 350.8 to 440.5 ps at SS against 379.4 to 420.6 ps for the registers on
# the free tree, and routed they set the unit's skew at 118.3 ps (run 84).
# Where the settings name a buffer, a builder delay buffer with a single
# load whose gates all run later than the free registers by more than its
# own delay is taken out, and then each gate whose registers run early by
# more than the tolerance gets a delay buffer ahead of its own clock pin,
# round by round. Each gate has a pin of its own, so no other register moves.
proc gate_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins [clock_sinks_below [$inst findITerm GCLK]]
    if {[llength $pins] > 0} { lappend groups [list $inst $pins] }
  }
  return $groups
}
proc gates_below {output} {
  set found {}
  if {[$output getNet] eq "NULL"} { return {} }
  foreach sink [[$output getNet] getITerms] {
    if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend found {*}[gates_below [$inst findITerm Y]]
    }
  }
  return $found
}
proc free_mean {gated} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    if {[dict exists $gated [get_full_name $pin]]} continue
    lappend pins $pin
  }
  return [list [mean_arrival $pins] [llength $pins]]
}
if {[info exists gate_balance_buffer]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set gated [dict create]
  foreach group [gate_groups $block] {
    foreach pin [lindex $group 1] { dict set gated [get_full_name $pin] 1 }
  }
  lassign [free_mean $gated] target free_count
  set means [dict create]
  foreach group [gate_groups $block] {
    dict set means [[lindex $group 0] getName] [mean_arrival [lindex $group 1]]
  }
  set values [dict values $means]
  puts [format "gate balance: %d free registers at %.1f ps, %d gates' registers from %.1f to %.1f ps" \
    $free_count $target [dict size $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  set bypassed 0
  while 1 {
    set found ""
    foreach inst [$block getInsts] {
      if {![string match delaybuf* [$inst getName]]} continue
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net eq "NULL"} continue
      set loads 0
      foreach sink [$out_net getITerms] {
        if {[[$sink getMTerm] getIoType] eq "INPUT"} { incr loads }
      }
      if {$loads != 1} continue
      set below [gates_below [$inst findITerm Y]]
      if {[llength $below] == 0} continue
      set own [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - \
        [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      set earliest [tcl::mathfunc::min {*}[lmap gate $below {dict get $means $gate}]]
      if {$earliest - $own < $target} continue
      set found [list $inst $own $earliest [llength $below]]
      break
    }
    if {$found eq ""} break
    lassign $found inst own earliest count
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set name [$inst getName]
    foreach sink [$out_net getITerms] {
      if {[$sink getInst] eq $inst} continue
      $sink disconnect
      $sink connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr bypassed
    puts [format "gate balance: %s out, %.1f ps ahead of %d gates whose earliest registers read %.1f ps" \
      $name $own $count $earliest]
    estimate_parasitics -placement
    foreach group [gate_groups $block] {
      dict set means [[lindex $group 0] getName] [mean_arrival [lindex $group 1]]
    }
  }
  set delays 0
  for {set round 0} {$round < 5} {incr round} {
    set inserted 0
    foreach group [gate_groups $block] {
      lassign $group gate pins
      set early [expr {$target - [dict get $means [$gate getName]]}]
      if {$early <= $gate_balance_tolerance} continue
      lassign [$gate getLocation] x y
      set name gate_delay_[incr delays]
      insert_buffer -buffer_cell $gate_balance_buffer -load_pins [get_pins "[$gate getName]/CLK"] \
        -buffer_name $name -net_name ${name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr inserted
    }
    estimate_parasitics -placement
    foreach group [gate_groups $block] {
      dict set means [[lindex $group 0] getName] [mean_arrival [lindex $group 1]]
    }
    set values [dict values $means]
    puts [format "gate balance: round %d, %d delay buffers, gates' registers from %.1f to %.1f ps" \
      $round $inserted [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {$inserted == 0} break
  }
  lassign [free_mean $gated] target free_count
  puts [format "gate balance: %d out, %d delay buffers, free registers at %.1f ps" $bypassed $delays $target]
}

# slice branch
# Left on the tree, the four slice clock pins shared one leaf in the middle
# of the die (120 ps of wire) and the top's registers were delayed to the
# slices' latest leaf. The port now drives two roots, one for the built
# trees and one for a slice branch with a buffer at each clock pin, and the
# earlier of the two is delayed until the top's registers meet the slices'
# mean.
proc late_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# insert_buffer may add a number to the name that it is given
proc inserted {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]]} { return $inst }
  }
  error "no instance named $prefix"
}
if {[llength $slice_pins] > 0} {
  set port_net [[$block findBTerm clk] getNet]
  set tree_loads {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lappend tree_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] root_x root_y
  }
  insert_buffer -buffer_cell $slice_clock_buffer -load_pins $tree_loads -buffer_name top_clock_root \
    -net_name top_clock -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0 + 2.0}]]
  foreach iterm $slice_pins { $iterm connect $port_net }
  set loads {}
  foreach iterm $slice_pins { lappend loads [get_pins "[[$iterm getInst] getName]/clk"] }
  insert_buffer -buffer_cell $slice_clock_buffer -load_pins $loads -buffer_name slice_clock_root \
    -net_name slice_clock -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0 - 2.0}]]
  foreach iterm $slice_pins {
    set slice [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $slice_clock_buffer -load_pins [get_pins $slice/clk] \
      -buffer_name slice_clock_$slice -net_name slice_clock_${slice}_net \
      -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0 + 1.5}]]
  }

  # Repeaters on the branch
  # The lower slices' pins lie about 220 um of wire from the branch root,
  # down the channel between the slice columns, and without a repeater the
  # last pin buffer had 410.9 ps of slew at SS (run 40). Each row of slices
  # further than the reach from the root gets one repeater in the channel
  # beside its pins, which drives that row's pin buffers, and the channel
  # between it and the root gets one at most every reach.
  set west_edge {}
  set east_edge {}
  foreach iterm $slice_pins {
    set box [[$iterm getInst] getBBox]
    if {[$box xMin] == [[$block getDieArea] xMin]} { lappend west_edge [$box xMax] } else { lappend east_edge [$box xMin] }
  }
  if {[llength $west_edge] == 0 || [llength $east_edge] == 0} { error "slice branch: no channel between the slice columns" }
  set channel_x [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2000.0}]
  set rows [dict create]
  foreach iterm $slice_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    dict lappend rows $pin_y [get_pins "[[inserted slice_clock_[[$iterm getInst] getName]] getName]/A"]
  }
  set repeaters 0
  foreach pin_y [lsort -integer -decreasing [dict keys $rows]] {
    set row_y [expr {$pin_y / 1000.0 + $slice_branch_row_offset}]
    set span [expr {$root_y / 1000.0 - $row_y}]
    if {$span <= $slice_branch_reach} continue
    set name slice_clock_row_[incr repeaters]
    insert_buffer -buffer_cell $slice_clock_buffer -load_pins [dict get $rows $pin_y] -buffer_name $name \
      -net_name ${name}_net -location [list $channel_x $row_y]
    set head [inserted $name]
    set steps [expr {int(ceil($span / $slice_branch_reach)) - 1}]
    for {set step $steps} {$step >= 1} {incr step -1} {
      set y [expr {$row_y + $span * $step / ($steps + 1)}]
      set name slice_clock_channel_[incr repeaters]
      insert_buffer -buffer_cell $slice_clock_buffer -load_pins [get_pins "[$head getName]/A"] -buffer_name $name \
        -net_name ${name}_net -location [list $channel_x $y]
      set head [inserted $name]
    }
    puts [format "slice branch: row at %.1f um, %d repeaters over %.1f um of channel" $row_y [expr {$steps + 1}] $span]
  }

  # slice pins against each other
  # Balanced on their mean alone, the upper slices' pins came out at 127.7
  # and 155.6 ps at SS and the lower ones at 206.5 and 203.9 ps, past the
  # repeaters (run 48), which put 79 ps of the unit's skew between slices.
  # Where the settings give a tolerance, each pin buffer more than that
  # ahead of the latest pin gets delay buffers ahead of it.
  if {[info exists slice_pin_tolerance]} {
    set_propagated_clock [all_clocks]
    set pin_delays 0
    for {set round 0} {$round < 8} {incr round} {
      estimate_parasitics -placement
      set arrivals {}
      foreach iterm $slice_pins {
        lappend arrivals [get_property [get_pins "[[$iterm getInst] getName]/clk"] arrival_max_rise]
      }
      set latest [tcl::mathfunc::max {*}$arrivals]
      puts "slice pins: [join [lmap value $arrivals {format %.1f $value}] { }] ps"
      set inserted 0
      foreach iterm $slice_pins arrival $arrivals {
        if {$latest - $arrival <= $slice_pin_tolerance} continue
        set head [inserted slice_clock_[[$iterm getInst] getName]]
        lassign [$head getLocation] x y
        set name slice_pin_delay_[incr pin_delays]
        insert_buffer -buffer_cell $branch_delay_buffer -load_pins [get_pins "[$head getName]/A"] \
          -buffer_name $name -net_name ${name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 1.0}]]
        incr inserted
      }
      if {$inserted == 0} break
    }
    puts "slice pins: $pin_delays delay buffers"
  }

  # branch balance
  set insertion_file [file dirname [lindex $block_lefs 0]]/rfp_slice_clock_SS.txt
  if {![regexp {clock_insertion_mean_ps ([0-9.]+)} [exec cat $insertion_file] -> slice_insertion]} {
    error "no clock_insertion_mean_ps in $insertion_file"
  }
  set_propagated_clock [all_clocks]
  set registers [all_registers -clock clk -edge_triggered -clock_pins]
  set heads(top) [inserted top_clock_root]
  set heads(slice) [inserted slice_clock_root]
  set step_delay 0.0
  set count 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set top_mean [late_mean $registers]
    set slice_mean [expr {[late_mean $loads] + $slice_insertion}]
    puts [format "slice branch: top registers %.1f ps, slice registers %.1f ps (%.1f at the pins)" \
      $top_mean $slice_mean [expr {$slice_mean - $slice_insertion}]]
    # The step is read from the signed lead: once the lead changes sides,
    # its size alone gave run 57 a step of 0.1 ps and then 128 buffers.
    set lead [expr {$top_mean - $slice_mean}]
    set gap [expr {abs($lead)}]
    if {$round > 0} { set step_delay [expr {abs($lead - $last_lead) / $added}] }
    if {$gap < $branch_tolerance} break
    # A gap under half a buffer's delay is left: one more buffer would only
    # move the lead to the other side (on run 48's placement, 10.2 ps after
    # 15.3 ps, and then 48 ps more on both sides).
    if {$round > 0 && $gap < $step_delay / 2} break
    # A lead that changed sides is within one buffer's delay, and a buffer
    # on the other side would only move it back (run 57: -12.7, then 12.8 ps).
    if {$round > 0 && $lead * $last_lead < 0} break
    set early [expr {$top_mean < $slice_mean ? "top" : "slice"}]
    set added [expr {$step_delay > 0 ? max(1, int($gap / $step_delay)) : 1}]
    if {$added > 8} { error "slice branch: $added delay buffers for a lead of [format %.1f $gap] ps" }
    for {set buffer 0} {$buffer < $added} {incr buffer} {
      incr count
      insert_buffer -buffer_cell $branch_delay_buffer -load_pins [get_pins "[$heads($early) getName]/A"] \
        -buffer_name branch_delay_$count -net_name branch_delay_${count}_net \
        -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0 + 2.0}]]
      set heads($early) [inserted branch_delay_$count]
    }
    set last_lead $lead
  }
  puts "slice branch: $count delay buffers"
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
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

# Routing raises the tree's slew, so a tree over its target here would miss
# the 60 ps limit at sign-off, and the stage fails.
if {[info exists clock_slew_target]} {
  lassign [worst_clock_slew] slew pin
  if {$slew > $clock_slew_target} {
    error [format "clock slew %.1f ps at %s, over the tree's target of %.1f ps at SS" $slew $pin $clock_slew_target]
  }
  puts [format "clock slew: %.1f ps at %s, within the tree's target of %.1f ps at SS" $slew $pin $clock_slew_target]
}
