source flow/lib/openroad.tcl

# MIRRORING
# optimize_mirroring visits the cells in an order that follows where their
# objects lie in memory. In the session that built the tree, the clock and
# hold buffers created there lie wherever the threads' allocations put them,
# so the same inputs gave two different results from run to run (the
# 1.25 GHz grade's HPWL 263,601.1 or 263,601.2 um; run R19's record). Read
# from the saved database, every object is laid out in the database's own
# order, and the step repeats: eight runs of it gave one result, with address
# randomization on and off.
read_kit {SS FF} $stage_dir/4_1_cts.odb
set_parasitic_layers
set ::clock_tree_built 1
read_flow_constraints
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree 4_cts_tree
report_stage 4_cts
save_stage 4_cts
