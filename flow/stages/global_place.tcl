source flow/lib/openroad.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl

read_kit SS $stage_dir/2_floorplan.odb
set_parasitic_layers
read_flow_constraints
set_dont_use $repair_dont_use

# SCAN FLOPS
# The swap comes ahead of placement so that the placer sees the wider flops.
# SE and SI stay open until the chains are stitched by location.
swap_scan_flops

# GLOBAL PLACEMENT
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density
source flow/sre/engine_nco.tcl

# SCAN CHAINS
stitch_scan_chains $scan_chains $stage_dir/reports/scan_chains.txt

# PORT BUFFERS
# The port buffers start at their pins, so the placement is legalized here
# and the database leaves this stage legal.
buffer_ports
detailed_placement
global_connect

estimate_parasitics -placement
report_stage 3_1_gplace
save_stage 3_1_gplace
