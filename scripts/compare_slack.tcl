proc finish {verdict message} {
  puts "SLACK COMPARE $verdict: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set corners {SS TT FF}
set modes {func shift}

# ONE DATABASE IN ONE MODE
# Each database is timed in a session of its own for each mode, with its
# extracted parasitics at every corner and the mode's sign-off constraints,
# as sign-off times it: on-chip variation, with recovery, removal and clock
# gating checks.
if {[info exists ::env(SLACK_SESSION)]} {
  if {[catch {
    source flow/lib/openroad.tcl
    set_thread_count 2
    read_kit $corners $::env(DB)
    foreach corner $corners {
      read_spef -corner $corner $::env(SPEF)
    }
    set ::clock_tree_built 1
    source constraints/sre_$::env(MODE).sdc
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    foreach corner $corners {
      set scene [sta::find_scene $corner]
      puts [format "WORST %s setup %.3f hold %.3f" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
  } message]} {
    puts "SESSION ERROR: $message"
    exit 1
  }
  exit 0
}

# ARGUMENTS
set inputs {}
foreach {label database spef} {closed CLOSED_DB CLOSED_SPEF eco ECO_DB ECO_SPEF} {
  foreach name [list $database $spef] {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      finish FAIL "no file for $name (set it to an existing file)"
    }
  }
  dict set inputs $label [list $::env($database) $::env($spef)]
}

# MEASURE
set slacks [dict create]
dict for {label files} $inputs {
  lassign $files database spef
  foreach mode $modes {
    puts "timing $label $database in $mode mode"
    if {[catch {exec env SLACK_SESSION=1 DB=$database SPEF=$spef MODE=$mode \
          openroad -exit -no_init [info script] 2>@1} output]} {
      puts [join [lrange [split $output \n] end-10 end] \n]
      finish FAIL "the $mode session on $database failed"
    }
    foreach line [split $output \n] {
      if {[regexp {^WORST (\S+) setup (\S+) hold (\S+)$} $line -> corner setup hold]} {
        dict set slacks $label $mode $corner setup $setup
        dict set slacks $label $mode $corner hold $hold
      }
    }
    foreach corner $corners {
      if {![dict exists $slacks $label $mode $corner]} {
        finish FAIL "the $mode session on $database gave no slack at $corner"
      }
    }
  }
}

# TABLE
set lower 0
puts [format "%-6s %-6s %-6s %12s %12s %10s" mode corner check "closed (ps)" "eco (ps)" "change"]
foreach mode $modes {
  foreach corner $corners {
    foreach side {setup hold} {
      set closed [dict get $slacks closed $mode $corner $side]
      set eco [dict get $slacks eco $mode $corner $side]
      set verdict ""
      if {$eco < $closed} {
        set verdict LOWER
        incr lower
      }
      puts [format "%-6s %-6s %-6s %12.3f %12.3f %+10.3f %s" $mode $corner $side $closed $eco \
        [expr {$eco - $closed}] $verdict]
    }
  }
}

# VERDICT
if {$lower > 0} {
  finish FAIL "$lower of [expr {2 * [llength $modes] * [llength $corners]}] worst slacks are lower on $::env(ECO_DB)"
}
finish PASS "no worst slack is lower on $::env(ECO_DB) in [join $modes { or }] mode at [join $corners {, }]"
