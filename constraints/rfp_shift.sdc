# rfp top level, scan shift mode

# clocks, shift at 100 MHz on both
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# scan_en is not held in this mode, so its edges before and after a capture
# cycle are timed to every SE pin and clock-gate test enable against the
# tester's 4 ns, like the other ports.

source constraints/rfp_environment.tcl

# The slices' timing views give their pins no slew limit, so the standard
# cells' 320 ps is set on the whole design: without it the slices' input
# pins went unchecked, 177 of them over 320 ps on the routed top of run 53
# (up to 356 ps), and 727 ps at global route in run 56.
set_max_transition 320 [current_design]

# The sideband register files have only a typical view, so they get 10% on delays and checks at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_64x64]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# core ports and chains 0 to 7, the tester's 4 ns
set core_inputs [get_ports {row_valid row_data[*] res_ready ins_valid ins_block[*] ins_addr[*] scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {row_ready res_valid res_sideband[*] res_pass res_hit[*] ins_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports and chain 8
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
# scan_en enables chain 8 too, so it has the tester's 4 ns on apb_pclk as well.
set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# rst_n and apb_presetn are asynchronous and reach only their reset synchronizers, so the release is bounded to one core period.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# The synchronizers take the release, so the raw resets have no removal check.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# APB crossing
# The clocks stay asynchronous while shifting, and the functional crossing paths remain. Same bound as in func.
set_max_delay 888 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The same bound from the core back to the APB side.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# As above, core to APB side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# scan_en is timed on each clock to that clock's own scan enables: the SE pins
# of its registers and clock gates and, for clk, the slices' scan_en pins.
# Nothing but scan_en drives those pins, so the copy of scan_en on the other
# clock is all that these two cuts take. The synthesized netlist has no scan
# flip-flop on apb_pclk, and gets no first cut.
set apb_scan_enables [get_pins -quiet -of_objects [all_registers -clock apb_pclk -cells] -filter "lib_pin_name == SE"]
set core_scan_enables [concat [get_pins -quiet -of_objects [all_registers -clock clk -cells] -filter "lib_pin_name == SE"] \
  [get_pins -quiet u_slice*/scan_en -filter "is_hierarchical == 0"]]
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set gate_clocks [lmap clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] { get_full_name $clock }]
  set test_enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {"clk" in $gate_clocks} { lappend core_scan_enables $test_enable }
  if {"apb_pclk" in $gate_clocks} { lappend apb_scan_enables $test_enable }
}
if {[llength $apb_scan_enables]} {
  # the clk copy of scan_en at apb_pclk's scan enables
  set_false_path -from [get_clocks clk] -to $apb_scan_enables
}
if {[llength $core_scan_enables]} {
  # the apb_pclk copy of scan_en at clk's scan enables
  set_false_path -from [get_clocks apb_pclk] -to $core_scan_enables
}
