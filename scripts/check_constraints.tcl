source flow/lib/openroad.tcl
set_thread_count 1

set mode $::env(MODE)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# A missing or broken SDC ends the check at once, because check_setup would
# then list every endpoint.
proc stop {message} {
  global failures mode
  fail $message
  puts "check_constraints $mode: $failures failures"
  exit 1
}

read_kit SS $::env(DB)

# CONSTRAINTS READ CLEANLY
# SDC lists the mode's files, read in order. Any warning while they are read,
# above all an object that matches nothing, is a failure.
set sdc_files {}
if {[info exists ::env(SDC)]} {
  set sdc_files $::env(SDC)
}
if {[llength $sdc_files] == 0} {
  stop "sdc: no SDC file given for mode $mode"
}
foreach sdc $sdc_files {
  if {![file readable $sdc]} {
    stop "sdc: cannot read $sdc"
  }
  if {[catch {tee -quiet -variable sdc_output [list source $sdc]} message]} {
    stop "sdc: $sdc stopped: $message"
  }
  foreach line [split $sdc_output "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      fail "sdc: $sdc: $line"
    }
  }
}

# NOTHING UNCONSTRAINED
# OpenSTA passes no edge through an ICG whose SE is held at 1, which leaves
# every register behind a clock gate unclocked in shift mode, and with a
# generated clock on each gate's output check_setup did not finish. Shift is
# therefore checked with scan_en free, which times the SI paths of shift and
# the D paths as well.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
tee -quiet -variable setup_output {check_setup -verbose -unconstrained_endpoints \
  -multiple_clock -no_clock -loops -generated_clocks}
foreach line [split $setup_output "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

if {$failures} {
  puts "check_constraints $mode: $failures failures"
  exit 1
}
puts "check_constraints $mode: pass"
