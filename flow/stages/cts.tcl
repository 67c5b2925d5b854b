source flow/lib/openroad.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl

# Setup is judged at SS and hold at SS and FF, with the macros' one view in
# both corners.
read_kit {SS FF} $stage_dir/3_place.odb
set_parasitic_layers
read_flow_constraints
set_dont_use $repair_dont_use
estimate_parasitics -placement

# CLOCK TREE
source flow/sre/clock.tcl

# PROPAGATED CLOCKS
# The SDC is read again with the tree in place, so that the port budgets count
# from the registers' mean arrival.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_tree 4_1_tree
detailed_placement

# SCAN CHAIN ENDS
estimate_parasitics -placement
balance_chain_ends $scan_chains $stage_dir/reports/scan_chains.txt SS $chain_end_limit_ps $chain_end_window

# REPAIR
# Hold is repaired with the scan paths timed (scan_en free) and with margin
# for the memories' inputs, whose hold times at FF take several buffers.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# DETAILED PLACEMENT
# The legalized tree is saved here, and the mirroring step runs on it in a
# session of its own (flow/stages/cts_mirror.tcl): see that script.
detailed_placement
save_stage 4_1_cts
