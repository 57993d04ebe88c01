# Usage: ODB=build/LEVEL/STAGE.odb openroad -exit -no_init -threads 4 checks/utilization.tcl

set check_name utilization
source checks/common.tcl

# the specification's slice outline, sized on the scan netlist at the floorplan
set target_pct 53.0
set low_pct 51.0
set high_pct 55.0

set odb [require_file [require_env ODB]]
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { check_error "$odb holds no design" }
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![physical_only [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {$core_area <= 0 || $cell_area <= 0} { check_error "$odb has no core or no standard cells" }

set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %s in %s, cells %.1f um2, macros %.1f um2, core %.1f um2" \
  [$block getName] $odb $cell_area $macro_area $core_area]
figure utilization_pct [format %.2f $utilization]

# Only the slice's floorplan has a target. Later stages add buffers, and
# the top is sized by its slices and channels, so there it is a figure.
if {[$block getName] ne "rfp_slice" || [file rootname [file tail $odb]] ne "floorplan"} {
  puts [format "PASS utilization: %.2f%%, reported (the %.0f%% target holds for the slice's floorplan)" $utilization $target_pct]
  exit 0
}
if {$utilization < $low_pct || $utilization > $high_pct} {
  puts [format "FAIL utilization: %.2f%% is outside %.0f to %.0f%%" $utilization $low_pct $high_pct]
  exit 1
}
puts [format "PASS utilization: %.2f%%, within %.0f to %.0f%%" $utilization $low_pct $high_pct]
