# ROUTING LEFTOVERS
# The detailed router can end on a few markers that its own search does not
# clear. Every net that a marker of the route's report names is routed again
# from scratch, after the edits below.
set eco_reroute_nets {}
set drc_report $stage_dir/reports/5_route_drc.rpt
if {![file exists $drc_report]} {
  error "no route marker report $drc_report"
}
set stream [open $drc_report r]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  foreach source $sources {
    regsub {^net:} $source {} source
    set source [string map {\\ {}} $source]
    if {[string match *:* $source]} {
      continue
    }
    set net [$block findNet $source]
    if {$net ne "NULL" && ![$net isSpecial] && $source ni $eco_reroute_nets} {
      lappend eco_reroute_nets $source
    }
  }
}
close $stream
puts "ECO [llength $eco_reroute_nets] nets named by route markers: [join $eco_reroute_nets { }]"

# TIMING
# Repair works on the extracted parasitics of the routed design. Hold keeps a
# small margin over the 8 ps uncertainty, because sign-off extracts on its
# own and read a few ps apart from the flow.
set eco_hold_margin_ps 3
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose
