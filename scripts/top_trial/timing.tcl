source flow/sre/setup.tcl
source flow/lib/kit.tcl

set top_dir $::env(TOP_DIR)
set views_dir $::env(VIEWS_DIR)
set block_view $::env(BLOCK_VIEW)
set slack_file $top_dir/slack_$block_view.txt

# LIBRARIES
# As a model the block is read as the integration notes ask, the late model
# for the late analysis and the early one for the early analysis. Flat, it
# is its own netlist on the kit's libraries and the memories' one view.
suppress_msg 1212
suppress_msg 1111
define_corners SS FF
foreach corner {SS FF} {
  foreach file [kit_liberty $corner] {
    read_liberty -corner $corner $file
  }
  if {$block_view eq "model"} {
    read_liberty -corner $corner -max $views_dir/sre_func_${corner}_late.lib
    read_liberty -corner $corner -min $views_dir/sre_func_${corner}_early.lib
  } else {
    foreach file [kit_macro_liberty] {
      read_liberty -corner $corner $file
    }
  }
}

if {$block_view eq "flat"} {
  read_verilog $views_dir/sre.v
}
read_verilog $top_dir/sre_top_routed.v
link_design sre_top

# CONSTRAINTS
set clock_tree_built 1
set block_as_model [expr {$block_view eq "model"}]
read_sdc scripts/top_trial/sre_top.sdc
if {$block_view eq "flat"} {
  # The block's own exceptions, which its model carries as arcs or leaves
  # out: the memories' wider derate, no hold check behind the reset pins,
  # and its clock crossings bounded by one core period.
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
  set_false_path -hold -through [get_pins {u_sre/rst_n u_sre/csr_rst_n}]
  set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
  set_max_delay 888.8 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
  set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
}

# PARASITICS
foreach corner {SS FF} {
  read_spef -corner $corner $top_dir/sre_top.spef
  if {$block_view eq "flat"} {
    read_spef -corner $corner -path u_sre $views_dir/sre_$corner.spef
  }
}
# Only the capture registers' unused outputs may be left without parasitics.
# A second read_spef of a corner replaces the first here, so a flat top read
# from two SPEF files loses the top's own nets and fails this check.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set unused_outputs [llength [get_pins capture_*/QN]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "TOP TIMING FAIL: parasitic annotation report not read"
  exit 1
}
if {$unannotated > $unused_outputs || $partial > 0} {
  puts "TOP TIMING FAIL: $block_view, $unannotated drivers without parasitics (at most $unused_outputs expected), $partial partially annotated"
  exit 1
}

# PORT SLACKS
# Every data pin of the block is timed through, setup at SS and hold at FF.
# These pins are constant or never read, so the models carry no arc on them.
set no_arc {res_data[61] csr_rdata[31] csr_wdata[24] csr_wdata[25] csr_wdata[26] csr_wdata[27] \
  csr_wdata[28] csr_wdata[29] csr_wdata[30] csr_wdata[31]}

proc slack_through {pin side scene} {
  set paths [find_timing_paths -through $pin -path_delay $side -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

proc group_of {name} {
  regsub {\[\d+\]$} $name {} base
  switch -glob -- $base {
    clk - csr_clk { return "" }
    s_valid - s_first - s_data - res_ready { return "clk in" }
    s_ready - res_valid - res_last - res_data { return "clk out" }
    csr_ack - csr_rdata { return "csr_clk out" }
    rst_n - csr_rst_n { return "reset" }
    csr_* { return "csr_clk in" }
  }
  return ""
}

set stream [open $slack_file w]
set untimed {}
set groups {"clk in" "clk out" "csr_clk in" "csr_clk out" "reset"}
foreach group $groups {
  set worst($group,setup) ""
  set worst($group,hold) ""
  set worst_pin($group,setup) ""
  set worst_pin($group,hold) ""
}
foreach pin [get_pins u_sre/*] {
  set name [get_property $pin lib_pin_name]
  set group [group_of $name]
  if {$group eq "" || $name in $no_arc} {
    continue
  }
  set setup [slack_through $pin max SS]
  set hold [expr {$group eq "reset" ? "-" : [slack_through $pin min FF]}]
  if {$setup eq "" || $hold eq ""} {
    lappend untimed $name
    continue
  }
  puts $stream [list $name $group $setup $hold]
  foreach side {setup hold} value [list $setup $hold] {
    if {$value ne "-" && ($worst($group,$side) eq "" || $value < $worst($group,$side))} {
      set worst($group,$side) $value
      set worst_pin($group,$side) $name
    }
  }
}
close $stream

# REPORT
puts "TOP TIMING $block_view: worst slack by group, setup at SS and hold at FF, ps"
foreach group $groups {
  puts [format "TOP TIMING %-7s %-12s setup %8s (%s)  hold %8s (%s)" $block_view $group \
    $worst($group,setup) $worst_pin($group,setup) $worst($group,hold) $worst_pin($group,hold)]
}
puts [format "TOP TIMING %-7s whole design setup SS %.1f ps, hold FF %.1f ps" $block_view \
  [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}] \
  [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]
report_checks -path_delay max -scenes SS -through [get_pins u_sre/$worst_pin(clk\ in,setup)] -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes FF -through [get_pins u_sre/$worst_pin(clk\ in,hold)] -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes SS -through [get_pins u_sre/$worst_pin(clk\ out,setup)] -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes FF -through [get_pins u_sre/$worst_pin(clk\ out,hold)] -format full_clock_expanded -digits 1

set failing {}
foreach group $groups {
  foreach side {setup hold} {
    if {$worst($group,$side) ne "" && $worst($group,$side) < 0} {
      lappend failing "$group $side"
    }
  }
}
if {[llength $untimed] > 0} {
  puts "TOP TIMING FAIL: [llength $untimed] block pins without a timed path: [lrange $untimed 0 7]"
  exit 1
}
if {[llength $failing] > 0} {
  puts "TOP TIMING FAIL: negative slack at the block's pins ([join $failing {, }])"
  exit 1
}
puts "TOP TIMING PASS: $block_view, every block pin timed with positive slack"
