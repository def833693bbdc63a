# fulmar_shard, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in functional use. The shift mode times scan_en.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Timing views are written without the clock's driver, which would count in every arc.
if {![info exists ::env(FULMAR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# Partition budgets. Each side of the boundary gets 400 ps of wire outside the
# partition. An input leaves a top flop (SDFH LVT clock to QN at SS, 68 ps, 72
# with derate) and crosses 400 ps of wire, so it arrives 470 ps after the edge.
# An output crosses 400 ps of wire and meets the top flop's setup (31 ps at SS,
# 35 with margin), so it must leave by 435 ps before the next edge. Hold takes
# no credit for wire or clock to output.
set core_clock [at_mean_arrival core_clk]

# request and rebuild inputs, and the reset from the top's reset tree
set budget_inputs [get_ports {rq?_* rb_valid rb_op* rb_bucket* rb_word* rb_perm* rb_slot* rb_key* rb_action* rb_inject* rst_n}]
set_input_delay {*}$core_clock -max 470 $budget_inputs
set_input_delay {*}$core_clock -min 0 $budget_inputs

# result, credit and rebuild reply outputs
set budget_outputs [get_ports {rq_credit* rs0_* rs1_* rb_done rb_status* rb_rdata*}]
set_output_delay {*}$core_clock -max 435 $budget_outputs
set_output_delay {*}$core_clock -min 0 $budget_outputs

# Scan ports take the functional budgets here: once the chains are stitched,
# scan_in reaches a flop's scan input and scan_out leaves a flop, and both
# paths exist at the functional clock too. The shift mode gives them 4000 ps.
set_input_delay {*}$core_clock -max 470 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 435 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories have a typical view only, so they take 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
