# Extraction of a database in a process of its own
#
# An extraction drops the router's patches from the wires that it reads in
# memory, so a session that goes on to route keeps its wires by extracting
# in this process instead: EXTRACT_IN is read and its parasitics are written
# to EXTRACT_SPEF.

source flow/setup.tcl
read_timing_views
read_db $::env(EXTRACT_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: parasitics of $::env(EXTRACT_IN) written to $::env(EXTRACT_SPEF)"
