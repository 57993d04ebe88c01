# Slice supply grid: M1 and M2 rails, M5 and M6 straps, M6 pins, banks joined on M4 to M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Bank supply pins are M4 bars across the whole macro, so the M5 straps
# that pass over a bank only need vias down to them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
global_connect
