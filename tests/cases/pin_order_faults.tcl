# A placed top with lookup port 0's valid pin swapped with port 2's, for
# scripts/check_floorplan.tcl to catch: each port then reaches into the other's band.
# usage: CASE_OUTPUT=OUT.odb openroad -exit -db build/fulmar_em/6_detail.odb tests/cases/pin_order_faults.tcl
set block [ord::get_db_block]

set first [lindex [[$block findBTerm lk0_req_valid] getBPins] 0]
set second [lindex [[$block findBTerm lk2_req_valid] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first {*}$second_shape
odb::dbBox_create $second {*}$first_shape

write_db $::env(CASE_OUTPUT)
