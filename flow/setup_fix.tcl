# Setup misses left on the route fix's database, mended by sizing
#
# The timing ECO chooses its Vt swaps on the wires of its own reroute, and
# the final stage makes them; the slew fix and the route fix's rounds then
# route some nets again, and a path that the swaps had left just short may
# stay there. Run 112's final database missed setup by 6.2 ps on one
# request lane into slice 3 (u_dispatch.req_pos[170]), every cell on it
# already SLVT; its INVx4 drives 31.1 fF and the BUFx3 after it takes 58.8
# ps. Sized in place on the final wires (INVx6 and BUFx6f), the lane read
# +1.1 ps.
#
# So, where the level's settings give fix_setup_margin, the route fix's
# database is extracted in a process of its own (its wires keep their
# patches here), the ECO's Vt swaps are made in memory as the final stage
# makes them, and the resizer sizes cells up on the paths below the margin.
# Nothing is inserted and no pin is swapped. The sized cells are legalized
# with every other cell locked, their nets lose their wires and get guides
# from the global router, and the route fix routes them in rounds as it
# routes the slew fix's nets. The swaps that the fix did not size are taken
# back before the database is written, since the final stage makes them;
# the sized cells and their masters go to SETUP_SIZES, and the final stage
# leaves those cells as sized.
#
# SETUP_IN is the database, SETUP_OUT the mended one, SETUP_NETS the nets to
# route and SETUP_SIZES the sizes, both written empty where nothing is sized.

source flow/setup.tcl
source flow/settings/${level}_route.tcl
source flow/settings/${level}_fix.tcl
source flow/eco_common.tcl
source flow/cell_masters.tcl
set setup_in $::env(SETUP_IN)
set setup_out $::env(SETUP_OUT)

proc write_lines {path lines} {
  set handle [open $path w]
  foreach line $lines { puts $handle $line }
  close $handle
}
write_lines $::env(SETUP_SIZES) {}
write_lines $::env(SETUP_NETS) {}

if {![info exists fix_setup_margin]} {
  puts "setup fix: not asked by the settings"
} else {
  source flow/checks.tcl
  source flow/global_route.tcl
  set spef $out/setup_fix.spef
  exec env EXTRACT_IN=$setup_in EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
  read_timing_views
  read_db $setup_in
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  free_scan_enable
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]

  # the ECO's Vt swaps, made in memory, each cell's master before it kept
  set swapped [dict create]
  foreach pair [read_cell_masters $out/eco_vt_swaps.txt] {
    lassign $pair name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "setup fix: no $name or no $master_name" }
    dict set swapped $name [[$inst getMaster] getName]
    $inst swapMaster $master
  }
  # The nets that the fix changes are timed on their placement, the rest on
  # the extraction.
  estimate_parasitics -placement
  foreach corner {SS FF} { read_spef -corner $corner $spef }
  proc report_slacks {label} {
    puts [format "setup fix: %s, setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps" \
      $label [worst max SS] [worst min FF] [worst min SS]]
  }
  report_slacks "extracted wires with the ECO's [dict size $swapped] Vt swaps"

  if {[worst max SS] >= 0} {
    puts "setup fix: nothing to mend"
  } else {
    # The route fix's rounds took the blocks' edge strips off; they are shut
    # again for the global route, and the route fix's next round takes them
    # off. The global route keeps the level's layer derating, unlike the
    # slew fix's: on run 114's route fix database the sized cells' nets,
    # routed on guides with no derating, lost 8.6 ps of wire delay on one
    # lane and left -2.8 ps (run 115's trial); on the derated guides the
    # same sizes left the request lanes into the slices at +5.1 ps (run 117's
    # trial).
    if {[info exists block_edge_layers]} { shut_block_edges $block_edge_layers }
    route_globally $out/setup_congestion.rpt
    global_route -start_incremental

    set masters [dict create]
    set locations [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
      dict set locations [$inst getName] [$inst getLocation]
    }
    repair_timing -setup -setup_margin $fix_setup_margin -sequence "sizeup"
    legalize_changed $masters
    set changed {}
    set sizes {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name]} { error "setup fix: the resizer added $name" }
      set master_name [[$inst getMaster] getName]
      if {[dict get $masters $name] ne $master_name} {
        lappend sizes "$name $master_name"
        lappend changed $inst
        lassign [$inst getLocation] x y
        puts [format "setup fix: %s %s to %s at %.3f %.3f um" $name [dict get $masters $name] $master_name \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      } elseif {[dict get $locations $name] ne [$inst getLocation]} {
        error "setup fix: $name moved without a new master"
      }
    }
    check_placement -verbose
    global_connect
    check_macros $macro_boundary
    check_supplies
    report_slacks "[llength $sizes] cells sized, their nets on placement estimates"

    global_route -end_incremental -congestion_report_file $out/setup_congestion_repair.rpt
    release_grid_ceiling
    # the sized cells' nets lose their wires
    set nets {}
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$net getName] in $nets} continue
        lappend nets [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {[llength [$net getGuides]] == 0} { error "setup fix: net [$net getName] has no guides" }
      }
    }
    # the swaps that the final stage makes are taken back
    set sized_names [lmap line $sizes { lindex [regexp -all -inline {\S+} $line] 0 }]
    dict for {name master_name} $swapped {
      if {$name in $sized_names} continue
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
    }
    if {[llength $sizes] == 0} {
      puts "setup fix: the resizer sized nothing"
    } else {
      puts "setup fix: [llength $sizes] cells sized, [llength $nets] nets to route: [join $nets { }]"
      write_lines $::env(SETUP_SIZES) $sizes
      write_lines $::env(SETUP_NETS) $nets
      write_db $setup_out
    }
  }
}
