proc finish {verdict message} {
  puts "CLOCK TREE $verdict: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc required_number {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    finish FAIL "$name must be set to a number"
  }
  return $::env($name)
}

# LATENCY AT A REGISTER CLOCK PIN
# The late arrival of the rising edge at each corner, with the SDC's derates
# and the delay of the clock port's driving cell.
proc pin_latencies {pin clock_name edge_time} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} {
      continue
    }
    if {$clock ne $clock_name} {
      continue
    }
    set latency [expr {([$path arrival] - $edge_time) * 1e12}]
    if {![dict exists $found $corner] || $latency > [dict get $found $corner]} {
      dict set found $corner $latency
    }
  }
  $paths finish
  return $found
}

# ARGUMENTS
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  finish FAIL "no database (set DB to an existing .odb)"
}
# LIMITS
# Insertion is held to half the core period and skew to a tenth of it, in
# whole ps, from the period of the grade that SRE_GRADE names
# (constraints/sre_grade.tcl): 444 and 89 ps at 888.8 ps, 400 and 80 ps at
# 800 ps. LATENCY_LIMIT_PS and SKEW_LIMIT_PS, when set, replace them.
if {[catch {source constraints/sre_grade.tcl} message]} {
  finish FAIL "no speed grade: $message"
}
foreach {name share} {LATENCY_LIMIT_PS 0.5 SKEW_LIMIT_PS 0.1} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    set ::env($name) [expr {round($core_period * $share)}]
  }
}
set latency_limit [required_number LATENCY_LIMIT_PS]
set skew_limit [required_number SKEW_LIMIT_PS]
puts "CLOCK TREE limits for grade $sre_grade (period $core_period ps): latency $latency_limit ps, skew $skew_limit ps"
# IDEAL_CLOCKS=1 leaves the clocks ideal, for a database from before the tree.
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file exists $spef]} {
    finish FAIL "no parasitics file $spef"
  }
}

# A tool error anywhere below ends the check as a failure.
if {[catch {
  # DESIGN AND CONSTRAINTS
  source flow/lib/openroad.tcl
  set_thread_count 4
  set corners {SS FF}
  read_kit $corners $::env(DB)
  set_parasitic_layers
  if {!$ideal} {
    set ::clock_tree_built 1
  }
  source constraints/sre_func.sdc

  # PARASITICS
  # ASAP7 has one RC set, so one parasitics file serves both corners.
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    set parasitics "read from $spef"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  sta::worst_slack -max

  # LATENCY AND SKEW BY CLOCK
  # Clock gates and macros are no sinks of the tree, so they are left out of
  # the figures, and macros are listed apart.
  set failures {}
  set worst_latency 0.0
  set worst_skew 0.0
  foreach clock_name {clk csr_clk} {
    set clock [sta::find_clock $clock_name]
    if {$clock eq "NULL"} {
      finish FAIL "the SDC defines no clock $clock_name"
    }
    set edge_time [$clock time rise]
    set sinks 0
    set unclocked 0
    set largest_fanout 0
    set latencies [dict create]
    set macro_latencies [dict create]
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        continue
      }
      set found [pin_latencies $pin $clock_name $edge_time]
      if {[$master isBlock]} {
        dict for {corner latency} $found {
          dict lappend macro_latencies $corner $latency
        }
        continue
      }
      incr sinks
      if {[dict size $found] != [llength $corners]} {
        incr unclocked
        continue
      }
      dict for {corner latency} $found {
        dict lappend latencies $corner [list $latency [get_full_name $pin]]
      }
      set fanout [llength [[[$inst findITerm CLK] getNet] getITerms]]
      set largest_fanout [expr {max($largest_fanout, $fanout)}]
    }

    puts ""
    puts "clock $clock_name: $sinks register clock pins, parasitics $parasitics"
    if {$sinks == 0} {
      finish FAIL "no register clock pins on $clock_name"
    }
    if {$unclocked > 0} {
      finish FAIL "$unclocked register clock pins of $clock_name have no arrival at every corner"
    }
    # A built tree drives its sinks in clusters of some tens, so a net with
    # hundreds of sinks means that the database has no tree yet.
    if {!$ideal && $largest_fanout > 200} {
      finish FAIL "a $clock_name net drives $largest_fanout pins, so the tree is not built (IDEAL_CLOCKS=1 before it)"
    }
    puts [format "  %-6s %8s %8s %8s %8s  %s" corner min_ps mean_ps max_ps skew_ps "latest pin"]
    foreach corner $corners {
      set sorted [lsort -real -index 0 [dict get $latencies $corner]]
      set low [lindex $sorted 0 0]
      lassign [lindex $sorted end] high latest_pin
      set sum 0.0
      foreach entry $sorted {
        set sum [expr {$sum + [lindex $entry 0]}]
      }
      set mean [expr {$sum / [llength $sorted]}]
      set skew [expr {$high - $low}]
      puts [format "  %-6s %8.1f %8.1f %8.1f %8.1f  %s" $corner $low $mean $high $skew $latest_pin]
      set worst_latency [expr {max($worst_latency, $high)}]
      set worst_skew [expr {max($worst_skew, $skew)}]
      if {$high > $latency_limit} {
        lappend failures [format "%s %s latency %.1f ps" $clock_name $corner $high]
      }
      if {$skew > $skew_limit} {
        lappend failures [format "%s %s skew %.1f ps" $clock_name $corner $skew]
      }
    }
    dict for {corner values} $macro_latencies {
      puts [format "  %-6s macro clock pins %.1f to %.1f ps (not judged)" $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
} message]} {
  finish FAIL "tool error: $message"
}

# VERDICT
puts ""
set clocks_note [expr {$ideal ? " with ideal clocks" : ""}]
if {[llength $failures] > 0} {
  finish FAIL "[join $failures {, }] over the limits of $latency_limit ps latency and $skew_limit ps skew$clocks_note"
}
finish PASS [format "latency at most %.1f ps (limit %s), skew at most %.1f ps (limit %s)%s" \
  $worst_latency $latency_limit $worst_skew $skew_limit $clocks_note]
