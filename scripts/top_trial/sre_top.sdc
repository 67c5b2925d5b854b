# CLOCKS
# Both clocks run at the block's own periods, with the specification's
# uncertainty. The block's models already hold its own 27 ps and 8 ps at
# its inputs, so paths into the block count the uncertainty twice.
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name csr_clk -period 4000 [get_ports csr_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
# The models carry the block's own derates, so the top's 5% is taken off the
# block's arcs and kept on its wires and on the top's cells.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {[info exists ::block_as_model] && $::block_as_model} {
  set_timing_derate -cell_delay -early 1.0 [get_cells u_sre]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_sre]
}

# MODE
set_case_analysis 0 [get_ports scan_en]

# PORTS
# The seeds, resets and scan pins are tester or board pins in this trial and
# carry no budget.
set_false_path -from [get_ports {reset csr_reset core_seed csr_seed scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
