# Shard scan chains, stitched along the clock tree's leaves, then hold repair
source flow/common/open.tcl
source flow/fulmar_shard/settings.tcl
source flow/common/clock_tree.tcl
source flow/common/scan_chains.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_rc_layer
set_wire_rc -signal -layer $signal_rc_layer
set ::clock_tree_built 1
read_sdc constraints/fulmar_shard.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]

# Two chains of near-equal length over every scan flop, leaf by leaf
set chains [cut_chains [walk_by_clock_leaf [$block getInsts] $leaf_band $flop_band] $scan_chains]
set report [open $::env(FLOW_REPORTS)/${stage}_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set last [stitch_chain $chain $members [$block findNet "scan_in\[$chain\]"] $report]
  drive_scan_port [[$block findBTerm "scan_out\[$chain\]"] getNet] $last "scan_out_buffer_$chain"
  puts "scan chain $chain: [llength $members] flops"
}
close $report
detailed_placement
estimate_parasitics -placement
puts [format "stitched: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Hold with scan_en free so the shift paths get theirs too, with room for
# what legalization and routing take back; then setup again. Two rounds,
# the second on the legal placement.
foreach round {1 2} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_register_latency "after repair"
write_db $::env(FLOW_OUTPUT)
source flow/common/report.tcl
