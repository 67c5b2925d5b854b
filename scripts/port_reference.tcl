# PORT BUDGET REFERENCE: FLOW ORDER AGAINST SIGN-OFF ORDER
# The SDC counts the port budgets from the register nearest the clock's mean
# arrival (at_mean_arrival of the sign-off command's SDC procedures), chosen when
# the SDC is sourced. This probe times a routed database at SS and FF in one
# of two orders and prints the chosen register, the mean arrival at each
# corner, and the worst setup (SS) and hold (FF) slack of the core clock's
# port paths:
#   ORDER=flow     the SDC is sourced before the extracted parasitics are
#                  read, as the route, ECO and finish stages do;
#   ORDER=signoff  the parasitics are read first, then the SDC.
# DB names the database, SPEF its extracted parasitics; SRE_GRADE names the
# speed grade as for the flow.
source flow/lib/openroad.tcl

proc fail {message} {
  puts "PORT REFERENCE FAIL: $message"
  exit 1
}

foreach name {DB SPEF ORDER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DB SPEF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set order $::env(ORDER)
if {$order ni {flow signoff}} {
  fail "ORDER is flow or signoff, not $order"
}

read_kit {SS FF} $::env(DB)
set_parasitic_layers
set ::clock_tree_built 1
if {$order eq "flow"} {
  read_flow_constraints
}
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
if {$order eq "signoff"} {
  read_flow_constraints
}

set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  fail "expected one reference register for clk, found [llength $chosen]"
}
puts "order $order"
puts "reference [lindex [split [lindex $chosen 0] ,] 1]"
foreach corner {SS FF} {
  puts [format "mean arrival %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

set inputs [get_ports {s_valid s_first s_data[*] res_ready}]
set outputs [get_ports {s_ready res_valid res_last res_data[*]}]
foreach {label side corner args} [list \
    sample_in setup SS [list -from $inputs] \
    sample_in hold FF [list -from $inputs] \
    result_out setup SS [list -to $outputs] \
    result_out hold FF [list -to $outputs]] {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no $side path for $label at $corner"
  }
  set path [lindex $paths 0]
  puts [format "%-10s %-5s %s slack %.1f ps  %s -> %s" $label $side $corner \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "PORT REFERENCE DONE"
