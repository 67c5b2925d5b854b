source flow/lib/openroad.tcl

read_kit {SS FF} $stage_dir/4_cts.odb
set_parasitic_layers
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $repair_dont_use

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
file delete -force $stage_dir/reports/5_1_congestion.rpt $stage_dir/reports/5_1_congestion_design.rpt \
  $stage_dir/reports/5_1_congestion_timing.rpt
global_route -congestion_report_file $stage_dir/reports/5_1_congestion.rpt -allow_congestion -verbose
route_overflow_stop $stage_dir/reports/5_1_congestion.rpt 5_1_grt_overflow

# REPAIR
# Repair works on the global routes' parasitics. Each round legalizes its new
# cells and routes again only the nets that changed.
estimate_parasitics -global_routing
report_clock_tree 5_1_before_repair
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/5_1_congestion_timing.rpt
route_overflow_stop $stage_dir/reports/5_1_congestion_timing.rpt 5_1_grt_overflow
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_tree 5_1_grt_tree
report_stage 5_1_grt
save_stage 5_1_grt
