# Usage: LEVEL=rfp_slice|rfp ECO_ODB=build/rfp_eco/final.odb [BASE_ODB=build/LEVEL/final.odb] openroad -exit -no_init -threads 4 checks/eco_changes.tcl

set check_name eco_changes
source checks/common.tcl

# the revision's limit on changed cells, per level
set changed_limit_pct 3.0

set level [require_env LEVEL]
if {$level ni {rfp_slice rfp}} { check_error "LEVEL is '$level', not rfp_slice or rfp" }
set base_odb [require_file [env_or BASE_ODB build/$level/final.odb]]
set eco_odb [require_file [require_env ECO_ODB]]

proc open_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} problem]} { check_error "cannot read $path: $problem" }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { check_error "$path holds no design" }
  return [$chip getBlock]
}

# Standard cells by name with master, origin and orientation; macros and
# hardened blocks apart. Fill and taps carry no logic and are left out.
proc cells_of {block} {
  set cells [dict create]
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set entry [list [$master getName] [$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      dict set macros [$inst getName] [concat $entry [$inst getPlacementStatus]]
    } elseif {![physical_only [$master getName]]} {
      dict set cells [$inst getName] $entry
    }
  }
  return [list $cells $macros]
}

set base_block [open_block $base_odb]
set eco_block [open_block $eco_odb]
if {[$base_block getName] ne $level || [$eco_block getName] ne $level} {
  check_error "$base_odb holds [$base_block getName] and $eco_odb holds [$eco_block getName], not $level"
}
lassign [cells_of $base_block] base_cells base_macros
lassign [cells_of $eco_block] eco_cells eco_macros
puts "eco changes: $level, [dict size $base_cells] cells in $base_odb, [dict size $eco_cells] in $eco_odb"
if {[dict size $base_cells] == 0} { check_error "$base_odb has no standard cells" }

# added, removed, resized and moved
set added 0
set removed 0
set resized 0
set moved 0
dict for {name entry} $eco_cells {
  if {![dict exists $base_cells $name]} { incr added; continue }
  lassign [dict get $base_cells $name] base_master base_location base_orient
  lassign $entry master location orient
  if {$master ne $base_master} {
    incr resized
  } elseif {$location ne $base_location || $orient ne $base_orient} {
    incr moved
  }
}
dict for {name entry} $base_cells {
  if {![dict exists $eco_cells $name]} { incr removed }
}
set changed [expr {$added + $removed + $resized + $moved}]
set changed_pct [expr {100.0 * $changed / [dict size $base_cells]}]
figure cells_added $added
figure cells_removed $removed
figure cells_resized $resized
figure cells_moved $moved
figure cells_changed_pct [format %.2f $changed_pct]
puts [format "eco changes: %d added, %d removed, %d resized, %d moved: %d of %d cells, %.2f%%" \
  $added $removed $resized $moved $changed [dict size $base_cells] $changed_pct]
if {$changed_pct > $changed_limit_pct} {
  miss [format "%d cells changed, %.2f%% of %d, over %.0f%%" $changed $changed_pct [dict size $base_cells] $changed_limit_pct]
}

# SRAMs and slices where the base put them
if {[dict size $base_macros] == 0} { check_error "$base_odb has no macro" }
dict for {name entry} $base_macros {
  if {![dict exists $eco_macros $name]} {
    miss "macro $name of the base is gone"
  } elseif {[dict get $eco_macros $name] ne $entry} {
    miss "macro $name is [dict get $eco_macros $name], the base has $entry"
  }
}
dict for {name entry} $eco_macros {
  if {![dict exists $base_macros $name]} { miss "macro $name is not in the base" }
}
puts "eco changes: [dict size $base_macros] macros compared"

finish "at most $changed_limit_pct% of the cells of $level changed, macros unmoved"
