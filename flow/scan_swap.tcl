# Swap plain flops for scan flops, with SI tied low until the chains are stitched

set block [ord::get_db_block]
set db [ord::get_db]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}

# scan enable from the port
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "no scan_en port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# one tie net for every SI pin; repair_tie_fanout splits it later
set tie_master [find_master TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

# DFFHQNx1, x2 and x3 have SDFH twins of the same drive. The twin has two
# more pins, which swapMaster refuses, so each flop is built anew in place.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $old_master -> drive vt]} continue
  set name [$inst getName]
  set scan [odb::dbInst_create $block [find_master SDFH${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# what stays plain: asynchronous-reset flops, off the chains
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
puts "scan: $swapped flops swapped to SDFH, $plain flops left plain"
if {$swapped == 0} { error "scan: no DFFHQN flop found" }
