source scripts/top_trial/top_common.tcl

read_db $::env(ROUTE_DB)
read_top_liberty
set block_as_model 1
set clock_tree_built 1
read_sdc scripts/top_trial/sre_top.sdc
set_top_layers
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_R}]
unset_dont_use [get_lib_cells $hold_cells]
set block [ord::get_db_block]
set sre [$block findInst u_sre]
set pass $::env(ROUTE_PASS)

# GLOBAL ROUTE
# The clock tree's delay chain runs up the east side and its trunk feeds the
# west registers, so one clock net has ends on both sides of the block at
# the same height. FastRoute kept it straight across the block's obstruction
# (196 gcells of M4 overflow on delaynet_5_clk), while CUGR takes it round
# the block's end without overflow.
pin_access
file delete -force $reports/congestion.rpt
global_route -use_cugr -congestion_report_file $reports/congestion.rpt -verbose
fail_if {[file exists $reports/congestion.rpt] && [file size $reports/congestion.rpt] > 0} \
  "global route overflows, see $reports/congestion.rpt"

# The trunk to the west registers goes round the block, which the placement
# estimate does not see. The global routes' estimate is reported but not
# repaired on, because it read hold over 100 ps worse than extraction.
estimate_parasitics -global_routing
report_worst "$pass after global route"

# DETAILED ROUTE
detailed_route -output_drc $reports/route_${pass}_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/sre_top.spef
foreach corner {SS FF} {
  read_spef -corner $corner $top_dir/sre_top.spef
}
report_worst "$pass after detailed route"
puts "TOP $pass detailed route markers: $markers"

# HOLD ON EXTRACTED PARASITICS
# Hold is repaired on the extracted top in the first pass, whose database is
# then routed again from the start in a new session, because CUGR finds no
# guides for the repair's new nets in the session that routed first.
if {$pass eq "first" && ([worst min FF] < 0 || [worst min SS] < 0)} {
  tee -file $reports/extracted_hold.rpt {report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1}
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin 5 -verbose
  puts "TOP first hold repair on extracted parasitics added [expr {[llength [$block getInsts]] - $cells_before}] cells"
  detailed_placement
  check_placement -verbose
  global_connect
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $top_dir/sre_top_repaired.odb
  exit 0
}

# RESULTS
write_db $top_dir/sre_top.odb
write_def $top_dir/sre_top.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_*] $top_dir/sre_top_routed.v

set stream [open $top_dir/block_pins.txt w]
set box [$sre getBBox]
puts $stream [list outline - - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
foreach pin [block_signal_pins $sre] {
  lassign $pin iterm mterm box layer
  set net [$iterm getNet]
  puts $stream [list [$mterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [$layer getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $stream
fail_if {$markers > 0} "$markers markers after detailed route, see $reports"
