# Clock gates cloned over their registers, before the clock tree
#
# A step of the clock tree stage (flow/cts.tcl), run on the placed design
# where the level's settings name it in pre_tree_steps; gate_clone_span
# gives the widest group of registers that one gate drives, in um.
#
# Each retire window entry's registers reach across the top's north band,
# and the tree builder moves a gate to the centre of its registers. Those
# centres coincide, so 45 of the window's 64 entry gates came to stand in
# one 20 x 22 um patch with their gated trees: 251 clock nets there, where
# windows of the band of the same size hold 20 to 197, and the patch where
# the top's detailed router ran its last passes on almost one thread (runs
# 102 and 105). Holding the gates in place did not empty it, since each
# gated tree's first buffer still stood at its registers' centre (run 106).
#
# Here a gate whose registers span more than the limit gets copies: its
# registers are split by location into groups no wider than the limit, as
# the gated leaves are later in the stage; the gate moves to the first
# group's centre and each further group gets a copy of the gate at its own
# centre. A copy is the same cell on the same clock, enable and test enable
# nets as its gate, so every register keeps its clock and its enable; the
# gates then stand among their registers, where the registers' own density
# spreads them.

set gate_limit [expr {round($gate_clone_span * 1000)}]
set gates_cloned 0
set gate_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} { error "gate clone: [$inst getName] drives no net" }
  # the registers' clock pins as {iterm x y}; a gate that drives anything
  # else keeps its net whole
  set points {}
  set other ""
  foreach sink [$net getITerms] {
    set mterm [$sink getMTerm]
    if {[$mterm getIoType] ne "INPUT"} continue
    set load [$sink getInst]
    set load_master [$load getMaster]
    if {[$mterm getName] ne "CLK" || [$load_master isBlock] || [string match ICG* [$load_master getName]]} {
      set other "[$load getName]/[$mterm getName]"
      break
    }
    lassign [$sink getAvgXY] found x y
    if {!$found} { error "gate clone: no location for [$load getName]/CLK" }
    lappend points [list $sink $x $y]
  }
  if {$other ne ""} {
    puts "gate clone: [$inst getName] kept whole, it drives $other"
    continue
  }
  if {[llength $points] < 2} continue
  set groups [split_points $points $gate_limit]
  if {[llength $groups] < 2} continue
  lassign [span_of $points] width height
  set copy 0
  foreach group $groups {
    lassign [centre_of $group] x y
    if {$copy == 0} {
      $inst setLocation $x $y
      incr copy
      continue
    }
    set name "[$inst getName]_copy$copy"
    if {[$block findInst $name] ne "NULL"} { error "gate clone: $name exists" }
    set clone [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      # the clock pin's LEF use is CLOCK, the others' SIGNAL
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      set input_net [$iterm getNet]
      if {$input_net eq "NULL"} { error "gate clone: [$inst getName]/[$mterm getName] is unconnected" }
      [$clone findITerm [$mterm getName]] connect $input_net
    }
    set clone_net [odb::dbNet_create $block ${name}_gclk]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach point $group {
      set sink [lindex $point 0]
      $sink disconnect
      $sink connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr copy
    incr gate_copies
  }
  incr gates_cloned
  puts [format "gate clone: %s, %d registers over %.1f um, in %d groups" [$inst getName] \
    [llength $points] [expr {($width + $height) / 1000.0}] [llength $groups]]
}
puts "gate clone: $gates_cloned gates cloned, $gate_copies copies"
