# SPEED GRADE
# The crossings keep the core period of the grade.
source constraints/sre_grade.tcl

# CLOCKS
# Both clock pins carry the tester's 100 MHz clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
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
# Shift mode holds scan_en high, so every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS ON CLK
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {rst_n scan_en s_valid s_first s_data[*] res_ready scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {s_ready res_valid res_last res_data[*] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# PORTS ON CSR_CLK
set csr_edge [at_mean_arrival csr_clk]
set csr_inputs [get_ports {csr_rst_n csr_req csr_we csr_addr[*] csr_wdata[*] scan_in[0]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*] scan_out[0]}]
set_input_delay {*}$csr_edge -max 4000 $csr_inputs
set_input_delay {*}$csr_edge -min 0 $csr_inputs
set_output_delay {*}$csr_edge -max 4000 $csr_outputs
set_output_delay {*}$csr_edge -min 0 $csr_outputs

# CLOCK CROSSINGS
# No chain mixes the domains, so a path between clk and csr_clk is a
# functional crossing, which shift never captures. It keeps the functional
# bound of one core period, without clock latency, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
