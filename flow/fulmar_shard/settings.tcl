# Shard partition settings, by stage

# floorplan: cells, taps and macros over the core; the outline keeps the top floorplan's 138 x 124.5 shape
# The outline is sized from the synthesized cells, and placement adds about
# 1% of cell area (port buffers and the scan_en tree), so it aims a little low
# to land at 56%.
set utilization 0.555
set aspect [expr {138.0 / 124.5}]
set core_margin 0.54
set macro_halo 2.0
set row_min_width 14.0
set tap_distance 25

# pins: the spine faces north, the central column east
# One layer per edge: the mirrored copies keep their pins on the top's tracks
# only if every pin of an edge has the same track offset.
set spine_layers {M5}
set column_layers {M4}

# power grid: straps on M5 and M6, block pins on M6 for the top's M7 grid
set supply_pin_layer M6

# placement and routing
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# scan: chains walk the clock tree's leaves, in bands of leaf_band um, and
# each leaf's flops in bands of one row pair (flop_band um)
set scan_chains 2
set leaf_band 20.0
set flop_band 0.54

# clock tree: LVT buffers, wires estimated on M5 where the trunk runs
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_rc_layer M5
set clock_gate_cell ICGx4_ASAP7_75t_L
set signal_rc_layer M3

# repair margins in ps: the top's flat timing reads hold inside a partition
# a few ps worse than the partition alone
set setup_margin 5
set hold_margin 10

# Scan inputs join neighbours on different clock branches, so hold repair
# takes more buffers than the stock ceiling of 20% of the cells allows.
set hold_buffer_percent 30

# routing: the placement's layer adjustment, and repair rounds on global routes
set route_adjustment 0.25
set route_repair_rounds 4
