source flow/sre/setup.tcl
source flow/lib/kit.tcl
source flow/lib/query.tcl

set top_dir $::env(TOP_DIR)
set views_dir $::env(VIEWS_DIR)
set reports $top_dir/reports
file mkdir $reports
set_thread_count 4

proc fail_if {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    error "TOP TRIAL FAIL: $message"
  }
}

proc worst {side scene} {
  return [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]]
}

proc report_worst {stage} {
  puts "TOP $stage: setup SS [worst max SS] ps, hold FF [worst min FF] ps, hold SS [worst min SS] ps"
}

# The kit's SIMPLE libraries carry timing groups on output pins, and its FF
# and SS libraries of different dates differ in a few XOR groups.
proc read_top_liberty {} {
  global views_dir
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [kit_liberty $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner -max $views_dir/sre_func_${corner}_late.lib
    read_liberty -corner $corner -min $views_dir/sre_func_${corner}_early.lib
  }
}

proc set_top_layers {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Each signal pin of the block as its iterm, mterm, box and layer.
proc block_signal_pins {sre} {
  set pins {}
  foreach iterm [$sre getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    lappend pins [list $iterm $mterm [$iterm getBBox] $layer]
  }
  return $pins
}
