# Top detailed placement, the placed design's figures and a placement picture
source flow/common/open.tcl
source flow/fulmar_em/settings.tcl
read_liberty -corner slow $partition_views/fulmar_shard_slow.lib
read_liberty -corner fast $partition_views/fulmar_shard_fast.lib
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(FLOW_OUTPUT)
source flow/common/report.tcl

# Static drop of the top's own cells, fed over the M9 straps. The platform
# gives M8 and M9 no resistance, which stops the analysis (PSM-0021); the
# values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}

# Picture: macros, then cells coloured by the top region their unit belongs
# to; buffers from repair carry no unit in their names and stay grey.
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
set boxes_file $::env(FLOW_REPORTS)/${stage}_boxes.txt
set boxes [open $boxes_file w]
set die [[ord::get_db_block] getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "fulmar_shard" ? "partition" : "memory"}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[regexp {u_ingress|u_hash|u_egress} $name]} {
    set kind west
  } elseif {[regexp {u_route|u_landing} $name]} {
    set kind spine
  } elseif {[string match u_control* $name]} {
    set kind column
  } else {
    set kind other
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
exec klayout -zz -r flow/fulmar_em/picture.py -rd boxes=$boxes_file -rd image=$::env(FLOW_REPORTS)/${stage}.png
file delete $boxes_file
