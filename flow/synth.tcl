# Yosys synthesis of one level, run as: yosys -c flow/synth.tcl
yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source flow/libs.tcl
source flow/settings/$level.tcl

# cells and macros as black boxes
set lvt_ss {}
foreach file [cell_libs SS] {
  if {[string match *_LVT_* $file]} { lappend lvt_ss $file }
}
foreach file [concat $lvt_ss $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# elaborate
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The elaborator leaves the block's own localparams on each black-box
# instance, which the netlist readers downstream do not accept.
foreach module $blackbox_modules {
  set text [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    setparam -unset $name t:$module
  }
}

# A register whose output wire carries (* keep *) in the RTL is kept as its
# own cell: the attribute on the wire alone does not stop equal registers
# from being merged.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 w:* %d

# generic synthesis
synth -top $top -flatten -noabc

# Cells take the names of the registers and wires they drive, so paths read back to the RTL.
yosys rename -wire
opt -purge

# flops, with no DFFHQx4 since it has no scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline $lvt_ss *SEQ_LVT_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# gates, mapped for the 888 ps clock at SS
setundef -zero
set liberty_args {}
foreach file $lvt_ss {
  lappend liberty_args -liberty $file
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -script flow/abc.script -D 888 -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# reports and netlist
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
