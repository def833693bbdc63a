# A placed partition with one request pin moved by half a track pitch along
# its edge, for scripts/check_floorplan.tcl to catch.
# usage: CASE_OUTPUT=OUT.odb openroad -exit -db build/fulmar_shard/6_detail.odb tests/cases/pin_off_track.tcl
set block [ord::get_db_block]

set bpin [lindex [[$block findBTerm {rq0_tag[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set tracks [[$block findTrackGrid $layer] getGridX]
set shift [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 2}]
set shape [list $layer [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin {*}$shape

write_db $::env(CASE_OUTPUT)
