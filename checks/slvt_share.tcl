# Usage: ODB=build/LEVEL/final.odb openroad -exit -no_init -threads 4 checks/slvt_share.tcl

set check_name slvt_share
source checks/common.tcl

# the specification's ceiling
set limit_pct 28.0

set odb [require_file [require_env ODB]]
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { check_error "$odb holds no design" }

# Taps, fill and decap are left out, and so are macros.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [physical_only $name]} continue
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} { check_error "cell [$inst getName] has master $name, of no known flavour" }
  incr cells
  if {$flavour eq "SL"} { incr slvt }
}
if {$cells == 0} { check_error "$odb has no standard cells" }

set share [expr {100.0 * $slvt / $cells}]
puts "slvt_share: [$block getName] in $odb, $slvt SLVT of $cells cells"
figure slvt_share_pct [format %.2f $share]
if {$share > $limit_pct} {
  puts [format "FAIL slvt_share: %.2f%% SLVT is over %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "PASS slvt_share: %.2f%% SLVT, at most %.0f%%" $share $limit_pct]
