# Shard global placement, timing driven, with pins placed beside their cells
source flow/common/open.tcl
source flow/fulmar_shard/settings.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# cells first without pins, then the pins next to them
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1

# Pin sides. Requests, results and credits face the spine (north), lane 0's
# ports in the west half, beside its bucket table. Rebuild, clock, reset
# and scan face the central column (east), which keeps the rebuild nets out of
# the spine.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set half [expr {$die_width / 2}]

set lane0_pins [get_ports {rq0_* rq1_* rs0_* rq_credit[0]}]
set lane1_pins [get_ports {rq2_* rq3_* rs1_* rq_credit[1]}]
set column_pins [get_ports {rb_* core_clk rst_n scan_*}]
set_io_pin_constraint -pin_names $lane0_pins -region top:0-$half
set_io_pin_constraint -pin_names $lane1_pins -region top:$half-$die_width
set_io_pin_constraint -pin_names $column_pins -region right:0-$die_height

place_pins -hor_layers $column_layers -ver_layers $spine_layers -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks

# scan_en is held at 0 in func, which keeps the resizer off its net and
# leaves every scan flop on one unbuffered port. It is freed until the port
# buffers and the fanout tree are in, and held again for setup repair.
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# port buffers, then slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair in LVT and RVT, then SLVT on the paths that still miss
repair_timing -setup -repair_tns 100
if {[sta::worst_slack -max] < 0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -repair_tns 100
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
global_connect

write_db $::env(FLOW_OUTPUT)
