source flow/lib/openroad.tcl
source flow/lib/query.tcl

read_kit {SS FF} $stage_dir/5_1_grt.odb
set_parasitic_layers
set ::clock_tree_built 1
read_flow_constraints

# ENTRY
# Detailed routing starts only from a global route without overflow and with
# setup within the floor set for this stage.
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}
estimate_parasitics -global_routing
set setup_wns_ps [sta::worst_slack -max]
puts [format "ROUTE setup WNS at global route %.1f ps" $setup_wns_ps]
if {$setup_wns_ps < -$route_entry_wns_ps} {
  error [format "setup WNS %.1f ps at global route is past the entry floor of -%s ps" \
    $setup_wns_ps $route_entry_wns_ps]
}

# DETAILED ROUTE
# The layers come from set_routing_layers, M2 to M7.
detailed_route \
  -output_drc $stage_dir/reports/5_route_drc.rpt \
  -verbose 1

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so the check is kept for the
# record and there is nothing to repair.
check_antennas -report_file $stage_dir/reports/5_route_antenna.rpt

# The database is written before extraction, which drops the router's patches.
save_stage 5_route

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/5_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $stage_dir/5_route.spef
}
report_clock_tree 5_route_tree
report_stage 5_route
report_routed_length 5_route
