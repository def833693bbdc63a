# Detailed route on the global routes of the stage before. Sourced by each
# level's droute stage after its libraries, database and settings.
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "no global routes in $::env(FLOW_INPUT)"
}

detailed_route -output_drc $::env(FLOW_REPORTS)/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
write_db $::env(FLOW_OUTPUT)
if {$violations > 0} {
  error "detailed route left $violations violations; see $::env(FLOW_REPORTS)/${stage}_drc.rpt"
}
