# Antenna check and fill on the routed design, then the final database, netlist and parasitics

source flow/setup.tcl
source flow/checks.tcl
source flow/clock_report.tcl
source flow/cell_masters.tcl
source flow/settings/${level}_route.tcl
read_timing_views
read_db $out/fix.odb
set block [ord::get_db_block]

# The Vt swaps that the ECO stage chose on extracted wires, made by name. A
# cell and its SLVT twin share one footprint, so every wire stands. This
# comes before any extraction, which would drop the router's patches. A cell
# that the route fix's setup fix sized, on the wires with these swaps made,
# keeps the master that the fix gave it.
set sized [dict create]
foreach pair [read_cell_masters $out/fix_sizes.txt] { dict set sized {*}$pair }
set swaps 0
set kept 0
foreach pair [read_cell_masters $out/eco_vt_swaps.txt] {
  lassign $pair name master_name
  if {[dict exists $sized $name]} {
    incr kept
    continue
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "vt swap: no $name or no $master_name" }
  if {[[$inst getMaster] getWidth] != [$master getWidth] || [[$inst getMaster] getHeight] != [$master getHeight]} {
    error "vt swap: $master_name is not the footprint of [[$inst getMaster] getName]"
  }
  $inst swapMaster $master
  incr swaps
}
dict for {name master_name} $sized {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    error "vt swap: $name does not hold $master_name, the setup fix's size"
  }
}
puts "vt swap: $swaps cells swapped, $kept left as the setup fix sized them ([dict size $sized] sized)"

# Nets named as an instance
# The top's clock-tree stage gave its slice-branch buffers and their nets
# one name each, and insert_buffer numbered both alike, which no netlist can
# hold: Verilator and Yosys stopped on the top's netlist and the SPEF's pins
# went unmatched (run 53). Such a net takes a suffix before anything is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    error "net $name is named as an instance, and $new_name is taken"
  }
  $net rename $new_name
  incr renamed
}
puts "names: $renamed nets renamed apart from instances"
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
set_propagated_clock [all_clocks]

# The kit's technology LEF carries no antenna rules, so this only confirms that.
check_antennas -report_file $out/final_antenna.rpt

# fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros $macro_boundary
check_supplies

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# reports on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {SS FF} { read_spef -corner $corner $out/final.spef }
report_clock_arrivals $out/final_clock.rpt
source flow/report_timing.tcl

# Router markers are counted in the timing report and the stage goes on, so
# that the GDS is written and the sign-off command's routing, DRC and LVS
# checks judge them; make signoff fails on those checks.
set markers [regexp -all -line {^\s*violation type:} [exec cat $out/fix_drc.rpt]]
set report [open $out/final_timing.rpt a]
puts $report "router markers $markers"
close $report
if {$markers > 0} { puts "WARNING: detailed route left $markers markers, see $out/fix_drc.rpt" }
