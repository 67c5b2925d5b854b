# SPEED GRADE
source constraints/sre_grade.tcl

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name csr_clk -period 4000 [get_ports csr_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros have a typical view only, so their arcs carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODE
# Functional mode holds scan_en low, so every scan flop takes D and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SAMPLE PORT AND RESULT BUS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {s_valid s_first s_data[*] res_ready}]
set core_outputs [get_ports {s_ready res_valid res_last res_data[*]}]
set_input_delay {*}$core_edge -max $sample_in_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $result_out_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# REGISTER PORT
set csr_edge [at_mean_arrival csr_clk]
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$csr_edge -max 1600 $csr_inputs
set_input_delay {*}$csr_edge -min 0 $csr_inputs
set_output_delay {*}$csr_edge -max 1600 $csr_outputs
set_output_delay {*}$csr_edge -min 0 $csr_outputs

# SCAN PORTS
# Chain 0 runs on csr_clk and chains 1 to 15 on clk. The ports carry no
# function here, so they get the budgets of their domain's own ports.
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max $sample_in_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $result_out_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$csr_edge -max 1600 [get_ports {scan_in[0]}]
set_input_delay {*}$csr_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$csr_edge -max 1600 [get_ports {scan_out[0]}]
set_output_delay {*}$csr_edge -min 0 [get_ports {scan_out[0]}]

# ASYNCHRONOUS RESETS
# rst_n and csr_rst_n may change at any time and are sampled by two-flop
# synchronizers. Each is tied to its own clock only so that the path is timed,
# and the pin-to-first-stage path is bounded by one core period instead of a
# budget, with no hold check.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$csr_edge 0 [get_ports csr_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# CLOCK CROSSINGS
# clk and csr_clk are asynchronous. Every path between them is a request or
# acknowledge level into an sre_sync stage, or a snapshot or result word held
# stable by those handshakes. Each is bounded by one core period, without clock
# latency, so the word settles well before the handshake that qualifies it,
# and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
