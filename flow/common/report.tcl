# Placed figures of a level: cells, utilization, setup at the slow corner, Vt share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]

# cells and utilization (cells, taps and macros over the core)
set cells 0
set taps 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# setup at the slow corner with ideal clocks
estimate_parasitics -placement
set wns [format %.1f [sta::worst_slack -max -scene slow]]
set tns [format %.1f [sta::total_negative_slack -max -scene slow]]
set hold [format %.1f [sta::worst_slack -min -scene fast]]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
report_design_area

set summary [open $reports/${stage}_summary.txt w]
foreach line [list \
  "stage $stage" \
  "placed cells $cells" \
  "taps $taps" \
  [format "core %.1f x %.1f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
  [format "utilization %.2f%%" [expr {100.0 * $used / $core_area}]] \
  "setup wns slow $wns ps" \
  "setup tns slow $tns ps" \
  "hold wns fast $hold ps"] {
  puts $line
  puts $summary $line
}
close $summary
source scripts/vt_share.tcl
