source flow/lib/openroad.tcl
set_thread_count 1

set mode $::env(MODE)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_kit SS $::env(DB)

# CONSTRAINTS READ CLEANLY
# Any warning while the mode's SDC is read, above all an object that matches
# nothing, is a failure.
tee -quiet -variable sdc_output [list source constraints/sre_$mode.sdc]
foreach line [split $sdc_output "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "sdc: $line"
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
