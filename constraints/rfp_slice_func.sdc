# rfp_slice, functional mode

# clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in this mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

source constraints/rfp_environment.tcl

# The bank SRAMs have only a typical view, so they get 10% on delays and checks at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set top [at_mean_arrival clk]

# request lanes and credits
set_input_delay {*}$top -max 320 [get_ports {req_valid[*] req_bank[*] req_row[*] req_pos[*] req_tag[*] req_rank[*]}]
set_input_delay {*}$top -min 0 [get_ports {req_valid[*] req_bank[*] req_row[*] req_pos[*] req_tag[*] req_rank[*]}]
set_output_delay {*}$top -max 650 [get_ports {cred_pop[*]}]
set_output_delay {*}$top -min 0 [get_ports {cred_pop[*]}]

# result lanes
set_output_delay {*}$top -max 650 [get_ports {rsp_valid[*] rsp_tag[*] rsp_hit[*]}]
set_output_delay {*}$top -min 0 [get_ports {rsp_valid[*] rsp_tag[*] rsp_hit[*]}]

# install write
set_input_delay {*}$top -max 320 [get_ports {wr_valid wr_bank[*] wr_row[*] wr_block[*]}]
set_input_delay {*}$top -min 0 [get_ports {wr_valid wr_bank[*] wr_row[*] wr_block[*]}]
set_output_delay {*}$top -max 650 [get_ports wr_done]
set_output_delay {*}$top -min 0 [get_ports wr_done]

# reset, registered at the top
set_input_delay {*}$top -max 320 [get_ports rst_n]
set_input_delay {*}$top -min 0 [get_ports rst_n]

# The chains only capture in this mode and scan_out is not sampled, so the scan ports get a token 100 ps.
set_input_delay {*}$top -max 100 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$top -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$top -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$top -min 0 [get_ports {scan_out[*]}]
