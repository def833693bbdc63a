# Global route, then repair on its parasitics until timing holds or the
# rounds run out. Sourced by each level's groute stage after its libraries,
# database and settings.
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_rc_layer
set_wire_rc -signal -layer $signal_rc_layer
set ::clock_tree_built 1
read_sdc constraints/$::env(FLOW_LEVEL).func.sdc

# Margins of this stage's repair: a level may ask for more than the later
# stages' margins, where its routed wires come out slower than the global
# route's estimate (route_setup_margin in ps, route_slew_margin in percent
# of the slew limit). Without them the stage repairs with setup_margin and
# the slew limit itself.
if {![info exists route_setup_margin]} {
  set route_setup_margin $setup_margin
}
if {![info exists route_slew_margin]} {
  set route_slew_margin 0
}

# congestion stops the stage
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/${stage}_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_before.rpt

# In shift mode scan_en is an ordinary input whose hold counts from the
# registers' mean arrival. Hold repair and the slew repair of its fanout tree
# see it so; a held constant has neither slew nor hold.
foreach clock [all_clocks] {
  set_input_delay -min 0 {*}[at_mean_arrival [get_name $clock]] -add_delay [get_ports scan_en]
}

# Repair rounds. Long nets detour around the memories here, which placement
# could not see; SLVT joins from the second round.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  set setup [sta::worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack -min]
  if {$setup >= $route_setup_margin - $setup_margin && $hold >= 0 && [sta::max_slew_violation_count] == 0} {
    set_case_analysis 0 [get_ports scan_en]
    break
  }
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin
  set_case_analysis 0 [get_ports scan_en]
  if {$round > 1} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  }
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin -max_buffer_percent $hold_buffer_percent
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_$round.rpt
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "global route, repair round %d: setup %.1f ps (TNS %.1f), hold %.1f ps with scan_en free, %d slew violations" \
    $round [sta::worst_slack -max] [sta::total_negative_slack -max] $hold $slews]
}
check_placement -verbose
global_connect

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "setup wns slow %.1f ps\nsetup tns slow %.1f ps\nhold wns %.1f ps" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] [sta::worst_slack -min]]
close $summary
write_db $::env(FLOW_OUTPUT)
source scripts/vt_share.tcl
