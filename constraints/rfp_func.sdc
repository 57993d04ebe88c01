# rfp top level, functional mode

# clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# Scan shift is off in this mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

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

# The ECO revision's constraints set these two budgets before reading this file.
if {![info exists row_input_budget]} { set row_input_budget 355 }
if {![info exists result_output_budget]} { set result_output_budget 355 }

# rows
set_input_delay {*}$core -max $row_input_budget [get_ports {row_valid row_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {row_valid row_data[*]}]
set_output_delay {*}$core -max 355 [get_ports row_ready]
set_output_delay {*}$core -min 0 [get_ports row_ready]

# results
set_input_delay {*}$core -max 355 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max $result_output_budget [get_ports {res_valid res_sideband[*] res_pass res_hit[*]}]
unset row_input_budget result_output_budget
set_output_delay {*}$core -min 0 [get_ports {res_valid res_sideband[*] res_pass res_hit[*]}]

# install
set_input_delay {*}$core -max 320 [get_ports {ins_valid ins_block[*] ins_addr[*]}]
set_input_delay {*}$core -min 0 [get_ports {ins_valid ins_block[*] ins_addr[*]}]
set_output_delay {*}$core -max 320 [get_ports ins_ready]
set_output_delay {*}$core -min 0 [get_ports ins_ready]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# The chains only capture in this mode and scan_out is not sampled, so the scan ports get a token 100 ps. Chain 8 is on apb_pclk.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 100 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]
# A slice's scan inputs reach only the SI pins of its chain. Every scan flip-flop's SE is on scan_en (the scan flush
# check fails otherwise) and case analysis holds scan_en at 0 here, so no edge samples SI in this mode. The slice views
# keep those setup and hold arcs, so the paths from the top's lockup latches into the slices are cut here.
set_false_path -through [get_pins {u_slice*/scan_in[*]}]

# resets
# rst_n and apb_presetn are asynchronous and reach only their reset synchronizers, so the release is bounded to one core period.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# The synchronizers take the release, so the raw resets have no removal check.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# APB crossing
# req, ack and the core reset flag pass two-flop synchronizers, and the held address, data, direction and read data are
# read only behind them. One core period keeps the held words settled well before the far side samples them.
set_max_delay 888 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The same bound from the core back to the APB side.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The clocks are asynchronous, so no hold relation exists across the crossing.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# As above, core to APB side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
