# fulmar_em, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# both clocks at the shift rate, still asynchronous to each other
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_clock [at_mean_arrival core_clk]
set cfg_clock [at_mean_arrival cfg_clk]

# lookup and register ports keep their functional budgets
set lookup_inputs [get_ports {lk?_req_valid lk?_req_key* lk?_req_tag* lk?_rsp_ready}]
set_input_delay {*}$core_clock -max 425 $lookup_inputs
set_input_delay {*}$core_clock -min 0 $lookup_inputs
set lookup_outputs [get_ports {lk?_req_ready lk?_rsp_valid lk?_rsp_hit lk?_rsp_action* lk?_rsp_tag*}]
set_output_delay {*}$core_clock -max 425 $lookup_outputs
set_output_delay {*}$core_clock -min 0 $lookup_outputs

set register_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$cfg_clock -max 4000 $register_inputs
set_input_delay {*}$cfg_clock -min 0 $register_inputs
set register_outputs [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$cfg_clock -max 4000 $register_outputs
set_output_delay {*}$cfg_clock -min 0 $register_outputs

# Scan ports; chain 8 is the cfg_clk domain. scan_en is an ordinary input
# here, so the switch between shift and capture is timed into every scan mux,
# clock-gate test enable and memory enable, in both domains.
set_input_delay {*}$core_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$cfg_clock -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_clock -min 0 -add_delay [get_ports scan_en]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 2000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$cfg_clock -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_clock -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {scan_out[8]}]

# Resets are asynchronous at the pins, and each enters a two-flop
# synchronizer of its own domain. The wire to the first stage is bounded by
# one period of that clock; a hold check has no meaning there.
set_max_delay -ignore_clock_latency 943 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 8000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# scan_en is timed in each domain against that domain's clock (the input
# delays above), and each launch also reaches the other domain's pins, which
# is no register crossing. Every scan_en path is bounded by one shift period
# from the pin, input delay included, which takes the place of the crossing
# bound below (943 ps, less than the pin's own 2 ns budget).
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks cfg_clk]

# Register crossing. Request, acknowledge and ready levels pass two-flop
# synchronizers, and the address, write data and read data they qualify are
# held for at least two cycles of the receiving clock before the level is
# seen. One core_clk period bounds every crossing path, so each bit settles
# well before its qualifier; hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 943 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memories have a typical view only, so they take 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
