# rfp, ECO revision on the base's final database

# repair on placement estimates of the changed nets
set revision_setup_margin 10
set revision_hold_margin 5
set revision_slew_margin 10

# Vt swaps chosen on the extracted wires after the reroute
set revision_vt_margin 5

# the ports whose paths the revision repairs
set revision_input_ports {row_valid row_data[*] ins_valid ins_block[*] ins_addr[*]}
set revision_output_ports {res_valid res_sideband[*] res_pass res_hit[*] ins_ready}

# A register that launches a missing path may be swapped, as in the base's
# ECO. On run 92's base the revision's swaps stopped at -16.7 ps on the lane
# u_dispatch.req_bank[15] to u_slice3, whose register they could not take.
set eco_vt_registers 1
