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
  # Names keep their escapes, as the database holds them.
  foreach source [regexp -all -inline {\S+} $sources] {
    regsub {^net:} $source {} source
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

# SLEW
# Extracted, about 30 pins of high-fanout nets ended up to 9 ps over the
# kit's 320 ps limit (run R7), so the nets are repaired with 10% to spare.
repair_design -slew_margin 10

# RESET INPUTS IN SHIFT MODE
# In shift mode the reset pins are timed as inputs at the registers' mean
# clock arrival, and the first stage of each reset synchronizer is clocked up
# to 55 ps after the mean. Its hold failed by up to 44 ps at SS and 34 ps at
# FF (run R7). The flow times the functional mode, where the resets are
# crossings without a hold check, so two delay cells (about 50 ps each at SS
# and 29 ps at FF) go in front of each first stage.
set reset_inputs [get_pins {*reset_sync.u_sync.first_stage*/D}]
if {[llength $reset_inputs] != 2} {
  error "found [llength $reset_inputs] reset synchronizer inputs, not 2"
}
set delay_cell HB4xp67_ASAP7_75t_[lindex $vt_flavours 0]
foreach pin $reset_inputs {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [regsub -all {\W+} [$inst getName] _]
  lassign [$inst getLocation] x y
  foreach stage {1 2} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
      -buffer_name reset_hold_${name}_$stage -net_name reset_hold_${name}_$stage
  }
}

# CLOCK LEAVES
# A leaf net whose clock slew is high is split into groups of sinks that span
# at most 40 um (flow/lib/clock_leaves.tcl). One leaf of the first pass
# spanned both capture memories (195 um) and clocked 11 registers with up to
# 88 ps of slew at SS, over sign-off's 60 ps at TT (run R7). Leaves that
# spanned up to 60 um stayed under 36 ps. Since run R12 the clock tree stage
# splits long leaves by their span, so that timing repair, routing and this
# stage see them; this step is the last guard on the routed slew.
source flow/lib/clock_leaves.tcl
set leaf_slew_limit_ps 50
set leaf_span 40.0

set slow_leaves {}
foreach net [$block getNets] {
  set leaf [clock_leaf_sinks $net]
  if {[llength $leaf] == 0} {
    continue
  }
  set worst 0.0
  foreach iterm [lindex $leaf 1] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $leaf_slew_limit_ps} {
    lappend slow_leaves [list $net $worst [llength [lindex $leaf 1]]]
  }
}

foreach leaf $slow_leaves {
  lassign $leaf net worst count
  set sizes [split_clock_leaf $net $leaf_span split]
  puts [format "ECO split %s (%d sinks, %.1f ps at SS) into groups of %s" [$net getName] \
    $count $worst [join $sizes ", "]]
}

# TIMING
# Repair works on the extracted parasitics of the routed design. The block
# is handed over with 10 ps of hold at every corner, because a flat timing of
# the top reads hold inside a block 4 to 6 ps worse than the block alone, and
# sign-off's own extraction reads up to 2 ps apart from the flow. Hold repair
# keeps setup at least 10 ps clear. Most endpoints under the margin after
# routing are scan shift paths (QN to SI), which have setup to spare.
set eco_hold_margin_ps 12
set eco_setup_margin_ps 10
if {![info exists eco_setup_repair_margin_ps]} {
  set eco_setup_repair_margin_ps 0
}
repair_timing -setup -setup_margin $eco_setup_repair_margin_ps -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps -verbose
