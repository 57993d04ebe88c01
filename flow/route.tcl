# Detailed route from the global route's guides

source flow/setup.tcl
source flow/settings/${level}_route.tcl
read_db $out/grt.odb

# Markers that the router can clear are gone by about its tenth pass, and
# the passes after that only cost time, so their number is capped.
set layers $bottom_routing_layer-$top_routing_layer
if {![info exists clock_routing_layers]} { set clock_routing_layers $layers }
set_routing_layers -signal $layers -clock $clock_routing_layers
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $router_passes -verbose 1
set markers [regexp -all -line {^\s*violation type:} [exec cat $out/route_drc.rpt]]
puts "detailed route: $markers markers left"

write_db $out/route.odb
