# Global route of the top's stitched database with congestion allowed, and
# the usage map of every global-routing cell. The groute stage stops at any
# overflow, so this shows where it is.
# usage: FLOW_LEVEL=fulmar_em FLOW_INPUT=DB CONGESTION_MAP=FILE openroad -exit scripts/congestion_probe.tcl
source flow/common/open.tcl
source flow/fulmar_em/settings.tcl
read_liberty -corner slow $partition_views/fulmar_shard_slow.lib
read_liberty -corner fast $partition_views/fulmar_shard_fast.lib
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# one pass, so the map shows the demand before the router trades it around
global_route -congestion_iterations 1 -allow_congestion -verbose
set congestion_map $::env(CONGESTION_MAP)
source scripts/congestion_map.tcl
