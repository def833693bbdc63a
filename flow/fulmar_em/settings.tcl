# Top level settings, by stage

# floorplan: top regions around the four partitions, in um, and the partition's abstract
set west_width 20.0
# The spine is 45 um high: 1,300 to 1,800 nets cross each cut of it west of
# the central column (requests to the partitions, results to the landing
# pools, the pools' own nets), and at 35 um its M2, M4 and M6 tracks did not
# hold them at global routing with any fence tried.
set spine_height 45.0
set column_width 45.0
set shadow_gap 1.0
set macro_halo 2.0
set row_min_width 3.0
set tap_distance 25
set partition_views build/fulmar_shard/views

# pins: lookup ports on the west edge, register port, clocks, resets and scan on the south edge.
# The pin placer does not see the supply straps that run to the die's edges
# (M5, M6 and M7 here): the south pins go on M3, which carries no strap, and
# the lookup pins' M6 slots next to an M6 strap are taken on M4 instead.
set west_layers {M4 M6}
set south_layers {M3}

# power grid: the kit's rails and M5, M6 straps in the top regions, M7 to M9 over the whole die
set supply_pin_layer M9
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# pins: lookup pins this far apart on the west edge, alternating M4 and M6, in um
set lookup_pin_pitch 0.2
# pins: clearance of the south pins from a macro's edge, in um
set pin_macro_clearance 0.3

# placement and routing
# the route stage's fence at the west end of the spine, in um along it
set route_fence_length 35.0
# each pair of landing pools' fence, in um along the spine
set pool_fence_length 65.0
set place_density 0.45
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# clock tree: LVT buffers, wires estimated on M5 where the trunks run
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_rc_layer M5
set clock_gate_cell ICGx4_ASAP7_75t_L
set signal_rc_layer M3

# scan: chains 0 to 7 start with a top segment and enter a partition, chain 8
# holds cfg_clk; segments walk the clock tree's leaves like the partition's chains
set partition_chains 2
set leaf_band 20.0
set flop_band 0.54

# repair margins in ps, as in the partition
set setup_margin 5
set hold_margin 10
set hold_buffer_percent 30
set scan_chains 9
# Global-route repair aims further ahead at the top: in the fourth run its
# estimate gave +6.1 ps of setup, and the routed, extracted database -26.5 ps
# (17 endpoints in the control unit), with 108 pins over the slew limit at
# the slow corner (worst 440 ps) where the estimate had none.
set route_setup_margin 40
set route_slew_margin 20

# routing: the placement's layer adjustment, and repair rounds on global routes.
# The top's cells are sparse (a target density of 0.45 inside the fences), so
# less of each layer is kept back for pin access than in the partition.
set route_adjustment 0.15
set route_repair_rounds 4
