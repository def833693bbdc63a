# A stitched database with one flop cut out of scan chain 0, for
# scripts/scan_shift_sim.sh --break to catch: the SI of the chain's twelfth
# flop moves to the eleventh's scan input net, so chain 0 is one flop short
# and the eleventh flop is left out of every chain.
# usage: set chain_report REPORT; source tests/cases/scan_chain_skip.tcl (on a loaded database)
set block [ord::get_db_block]
set chain {}
set file [open $chain_report]
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line]
  if {[lindex $fields 0] == 0 && [llength $fields] == 3} {
    lappend chain [lindex $fields 2]
  }
}
close $file
set skipped [$block findInst [lindex $chain 10]]
set victim [[$block findInst [lindex $chain 11]] findITerm SI]
$victim disconnect
$victim connect [[$skipped findITerm SI] getNet]
puts "SI of [lindex $chain 11] moved around [lindex $chain 10]"
