# Usage: ODB=build/LEVEL/cts.odb OUT=build/checks/LEVEL_cts openroad -exit -no_init -threads 4 checks/estimate_parasitics.tcl

set check_name estimate_parasitics
source checks/common.tcl

set odb [require_file [require_env ODB]]
set out [require_env OUT]
file mkdir [file dirname $out]
file delete -force $out.v ${out}_SS.spef ${out}_FF.spef

read_cell_views {SS FF}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { check_error "$odb holds no design" }

# wires as the flow estimates them, the clock on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out.spef
write_verilog $out.v

foreach file [list $out.v ${out}_SS.spef ${out}_FF.spef] { require_file $file }
puts "estimate_parasitics: [$block getName] from $odb to $out.v, ${out}_SS.spef and ${out}_FF.spef"
