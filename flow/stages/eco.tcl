source flow/lib/openroad.tcl
source flow/lib/query.tcl

read_kit {SS FF} $stage_dir/5_route.odb
set_parasitic_layers
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $repair_dont_use

# EXTRACTED TIMING
# The route stage's parasitics are read, because extracting here would drop
# the router's patches from the database that this stage writes.
foreach corner {SS FF} {
  read_spef -corner $corner $stage_dir/5_route.spef
}
report_clock_tree 5_2_eco_before

# NET SNAPSHOT
# A net is rerouted when its pins or their places change, so each net's pins
# are recorded before the edits.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before [$net getName] [net_pins $net]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}

# EDITS
global_route -start_incremental
source flow/sre/eco.tcl

# LEGALIZATION
# Cells that the edits left alone are locked, so that only new, resized and
# moved cells are placed, and those keep a free site on each side. Legalized
# all together and abutted, the new cells moved neighbours, sent 1,015 nets
# back to the router and took the pin access of an untouched scan enable pin
# (DRT-1231, run R10). Locked alone, they still took it.
set locked {}
set moved {}
foreach inst [$block getInsts] {
  set place [expr {[dict exists $placed_before [$inst getName]] ? [dict get $placed_before [$inst getName]] : ""}]
  if {$place ne "" && "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" eq $place} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" || [$inst getPlacementStatus] eq "NONE"} {
    lappend moved [$inst getName]
  }
}
puts "ECO [llength $moved] new, resized or moved cells to legalize"
if {[llength $moved] > 0} {
  set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
detailed_placement
if {[llength $moved] > 0} {
  set_placement_padding -instances [get_cells $moved] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO
# The clock tree's upper nets carry the tree builder's non-default rule
# (CTS_NDR, 36 nm spacing on M1 and M2). Read back from the database, their
# pin vias 27 nm from the supply rails count as 122 spacing markers. The
# router then ripped up untouched nets around them and stopped on a pin of one
# of those without an access point (DRT-1231, runs R10 and R12). These nets
# are therefore routed again with the rest.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
  set rule_net [expr {[$net getNonDefaultRule] ne "NULL"}]
  if {($changed || $rule_net || $name in $eco_reroute_nets) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/reports/5_2_eco_congestion.rpt
global_connect

# DETAILED ROUTE
# With no net to route, the router would only search again for the route's
# own markers, so it is left out and the route's marker report stands.
if {$rerouted > 0} {
  detailed_route \
    -output_drc $stage_dir/reports/5_2_eco_drc.rpt \
    -verbose 1
} else {
  file copy -force $stage_dir/reports/5_route_drc.rpt $stage_dir/reports/5_2_eco_drc.rpt
}
save_stage 5_2_eco

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/5_2_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $stage_dir/5_2_eco.spef
}
# The clock skew report crashes OpenSTA after the edits of this session, so
# the tree is reported by the finish stage, which reads the database afresh.
report_stage 5_2_eco
report_routed_length 5_2_eco
