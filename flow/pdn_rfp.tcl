# Top supply grid: rails and M5/M6 straps in the band and channels, M7 over everything, M7 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid; the slices obstruct M1 to M6, so only M7 crosses them
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6 to M7 via array breaks the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rfp_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# sideband SRAMs: M4 supply bars under the band's M5 straps
define_pdn_grid -name sides -voltage_domains CORE -macro -cells $side_master \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sides -layers {M4 M5}

pdngen
global_connect
