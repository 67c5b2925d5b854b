# SETUP PATHS BY CLASS
# Times a database at SS in functional mode with the SDC of the grade that
# SRE_GRADE names, and sums up the worst setup path of every endpoint by path
# class: the worst slack, the endpoints under 0 and under the 10 ps hand-off
# margin, and for the class's worst path its logic depth, the share of its
# data delay spent in wires, and the clock skew against it (launch latency
# less capture latency; positive costs setup).
#
# DB names the database. SPEF names its extracted parasitics, which also
# means that its clock tree is built; without SPEF the database is timed
# from placement estimates with ideal clocks. REPORT names the table.
source flow/lib/openroad.tcl
set ::clock_tree_built 0

proc fail {message} {
  puts "GRADE PATHS FAIL: $message"
  exit 1
}

foreach name {DB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(DB)]} {
  fail "no database $::env(DB)"
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
}

read_kit {SS} $::env(DB)
set_parasitic_layers
if {$spef ne ""} {
  read_spef -corner SS $spef
  set ::clock_tree_built 1
  source constraints/sre_func.sdc
} else {
  source constraints/sre_func.sdc
  estimate_parasitics -placement
}

# CLASSES
# The first rule that matches a path names its class. Each rule gives the
# startpoint pattern and the endpoint pattern (instance or port names, glob).
set classes {
  crossing         {}                                  {}
  sample_port      {s_valid s_first s_data* res_ready} {*}
  result_bus       {*}                                 {s_ready res_valid res_last res_data*}
  register_port    {csr_*}                             {*}
  register_port    {*}                                 {csr_ack csr_rdata*}
  reset            {rst_n csr_rst_n}                   {*}
  scan_port        {scan_in*}                          {*}
  scan_port        {*}                                 {scan_out*}
  capture_read     {u_capture_*}                       {*}
  capture_write    {*}                                 {u_capture_*}
  spectrum         {u_spectrum_*}                      {*}
  spectrum         {*}                                 {u_spectrum_*}
  power_select     {g_power*.u_power.select*}          {*}
  accumulate       {*}                                 {engine_accumulator_*}
  power_units      {*}                                 {g_power*}
  lag_broadcast    {u_lag.*}                           {g_engine*}
  nco_tables       {*}                                 {g_engine*.u_engine.cosine* g_engine*.u_engine.sine* g_engine*.u_engine.phase*}
  engine_rotate    {*}                                 {g_engine*}
  lag_products     {*}                                 {u_lag.*}
  register_bank    {*}                                 {u_csr.* hold_* snap_*}
  control          {*}                                 {*}
}

proc object_name {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/[^/]+$} $name -> inst]} {
    return $inst
  }
  return $name
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc classify {start end start_clock end_clock} {
  global classes
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return crossing
  }
  foreach {class starts ends} $classes {
    if {$class eq "crossing"} {
      continue
    }
    if {[matches $start $starts] && [matches $end $ends]} {
      return $class
    }
  }
  return control
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# PATH FIGURES
# Points alternate between a cell's input and its output; the step from an
# output to the next input is wire. The launch register's clock pin, where
# the path starts, carries the launch latency.
proc path_figures {path_end} {
  set points [get_property $path_end points]
  set depth 0
  set wire 0.0
  set first [lindex $points 0]
  set launch [get_property $first arrival]
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      if {[get_property $previous_pin direction] eq "output" && [object_name $previous_pin] ne [object_name $pin]} {
        set wire [expr {$wire + $delay}]
      } elseif {[object_name $previous_pin] eq [object_name $pin]} {
        incr depth
      }
    }
    set previous [list $pin $arrival]
  }
  set data [expr {[get_property [lindex $points end] arrival] - $launch}]
  set share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
  # A register path starts at the register's output, so the launch latency
  # is read at its clock pin: the latest rising arrival of the path's clock
  # there. A port path has no launch latency of its own: its budget counts
  # from the registers' mean arrival, so no skew is given. With ideal clocks
  # there is no skew.
  if {!$::clock_tree_built} {
    return [list $depth $share "ideal"]
  }
  set start_pin [get_property $path_end startpoint]
  set start_inst [object_name $start_pin]
  set clock_pins [get_pins -quiet $start_inst/CLK]
  if {$start_inst eq [get_full_name $start_pin] || [llength $clock_pins] == 0} {
    return [list $depth $share ""]
  }
  set launch_latency [clock_pin_arrival [lindex $clock_pins 0] \
    [get_name [get_property $path_end startpoint_clock]]]
  set capture_latency [expr {[$path_end target_clk_delay] * 1e12}]
  set skew [expr {$launch_latency - $capture_latency}]
  return [list $depth $share $skew]
}

proc clock_pin_arrival {pin clock_name} {
  set worst ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        continue
      }
      if {$clock ne $clock_name} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {$worst eq "" || $arrival > $worst} {
        set worst $arrival
      }
    }
    $paths finish
  }
  if {$worst eq ""} {
    fail "no arrival of $clock_name at [get_full_name $pin]"
  }
  return $worst
}

# ENDPOINTS
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1e6]
if {[llength $path_ends] == 0} {
  fail "no setup path was found"
}
set table [dict create]
set order {}
foreach {class starts ends} $classes {
  if {[lsearch $order $class] < 0} {
    lappend order $class
  }
}
foreach path_end $path_ends {
  set start [object_name [get_property $path_end startpoint]]
  set end [object_name [get_property $path_end endpoint]]
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock [clock_name [get_property $path_end endpoint_clock]]
  set class [classify $start $end $start_clock $end_clock]
  set slack [get_property $path_end slack]
  if {![dict exists $table $class]} {
    dict set table $class [dict create count 0 failing 0 short 0 worst 1e9 path "" worst_start "" worst_end ""]
  }
  dict with table $class {
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$slack < 10} {
      incr short
    }
    if {$slack < $worst} {
      set worst $slack
      set path $path_end
      set worst_start $start
      set worst_end $end
    }
  }
}

# TABLE
set stream [open $::env(REPORT) w]
puts $stream "# setup at SS, grade $sre_grade, clk period $core_period ps"
puts $stream "# database $::env(DB)[expr {$spef ne {} ? ", parasitics $spef, propagated clocks" : ", placement estimates, ideal clocks"}]"
puts $stream [format "%-14s %9s %9s %9s %9s %6s %7s %8s  %s" class endpoints "< 0" "< 10 ps" "worst_ps" depth "wire_%" "skew_ps" "worst path"]
set total_failing 0
foreach class $order {
  if {![dict exists $table $class]} {
    puts $stream [format "%-14s %9d" $class 0]
    continue
  }
  dict with table $class {
    lassign [path_figures $path] depth share skew
    incr total_failing $failing
    set skew_text [expr {[string is double -strict $skew] ? [format %.1f $skew] : ($skew eq "" ? "-" : $skew)}]
    puts $stream [format "%-14s %9d %9d %9d %9.1f %6d %7.0f %8s  %s -> %s" $class $count $failing $short \
      $worst $depth $share $skew_text $worst_start $worst_end]
  }
}
puts $stream "# endpoints timed [llength $path_ends], under 0: $total_failing, worst [format %.1f [sta::worst_slack -max]] ps"
close $stream
set stream [open $::env(REPORT) r]
puts [read $stream]
close $stream
