# rfp_slice, scan shift mode

# clock, shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is not held in this mode, so its edges before and after a capture
# cycle are timed to every SE pin and clock-gate test enable against the
# tester's 4 ns, like the other ports.

source constraints/rfp_environment.tcl

# The bank SRAMs have only a typical view, so they get 10% on delays and checks at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set top [at_mean_arrival clk]

# every port, the tester's 4 ns
set inputs [get_ports {rst_n req_* wr_valid wr_bank[*] wr_row[*] wr_block[*] scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$top -max 4000 $inputs
set_input_delay {*}$top -min 0 $inputs
set_output_delay {*}$top -max 4000 $outputs
set_output_delay {*}$top -min 0 $outputs
