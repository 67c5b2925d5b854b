source flow/lib/openroad.tcl

read_kit SS
read_verilog $stage_dir/1_synth.v
link_design $design
read_flow_constraints

source flow/sre/floorplan.tcl
set_parasitic_layers
source flow/sre/pdn.tcl

report_stage 2_floorplan
save_stage 2_floorplan
