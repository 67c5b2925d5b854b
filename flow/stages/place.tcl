source flow/lib/openroad.tcl

read_kit SS $stage_dir/3_1_gplace.odb
set_parasitic_layers
read_flow_constraints
set_dont_use $repair_dont_use
estimate_parasitics -placement
report_stage 3_2_before_repair

# REPAIR
repair_design
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_[lindex $vt_flavours 0]/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_[lindex $vt_flavours 0]/H]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
