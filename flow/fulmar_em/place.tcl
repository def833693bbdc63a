# Top global placement, timing driven against the partitions' models, with pins placed beside their cells
source flow/common/open.tcl
source flow/fulmar_em/settings.tcl
read_liberty -corner slow $partition_views/fulmar_shard_slow.lib
read_liberty -corner fast $partition_views/fulmar_shard_fast.lib

# scan_en is held at 0 in func, which keeps the resizer off its net and
# leaves thousands of scan flops on one unbuffered port. It is freed until the
# port buffers and the fanout tree are in, and held again for setup repair.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# cells first without pins, then the pins next to them
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1

# Pin sides. Lookup ports sit on the west edge in pipeline order, port 0 at
# the north, each port's pins together. The register port, clocks, resets and
# scan sit on the south edge of the central column, with the clocks in its
# middle, where the clock tree starts up the column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set band [expr {$die_height / 4}]
for {set port 0} {$port < 4} {incr port} {
  set north [expr {$die_height - $port * $band}]
  set_io_pin_constraint -pin_names [get_ports lk${port}_*] -region left:[expr {$north - $band}]-$north
}

set column_west [expr {double([[[$block findInst u_shard0] getBBox] xMax]) / $dbu}]
set column_east [expr {double([[[$block findInst u_shard1] getBBox] xMin]) / $dbu}]
set middle [expr {($column_west + $column_east) / 2}]
set_io_pin_constraint -pin_names [get_ports csr_*] -region bottom:[expr {$column_west + 1}]-[expr {$middle - 2}]
set_io_pin_constraint -pin_names [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n}] \
  -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:[expr {$middle + 2}]-[expr {$column_east - 1}]

place_pins -hor_layers $west_layers -ver_layers $south_layers -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# port buffers, then slew, capacitance and fanout, then setup
estimate_parasitics -placement
buffer_ports
repair_design

# Synthesis ties constant inputs to one cell each; a tie with 88 loads gave
# 1.7 ns of slew. Each load gets a tie of its own beside it.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap

write_db $::env(FLOW_OUTPUT)
