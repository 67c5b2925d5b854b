source flow/sre/setup.tcl
source flow/lib/kit.tcl

set_thread_count $threads
set stage_dir $build_dir
if {[info exists ::env(STAGE_DIR)]} {
  set stage_dir $::env(STAGE_DIR)
}
file mkdir $stage_dir/reports

# Corners are named as the kit's Liberty files end, SS first. A database
# brings its own LEF data.
proc read_kit {corners {database ""}} {
  global platform_dir
  # The kit's SIMPLE libraries carry timing groups on output pins.
  suppress_message STA 1212
  if {$database eq ""} {
    foreach file [kit_lef] {
      read_lef $file
    }
  } else {
    read_db $database
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [kit_liberty $corner] [kit_macro_liberty]] {
      read_liberty -corner $corner $file
    }
  }
}

proc set_parasitic_layers {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the grid
  # analysis, and estimates clock wires at 51 ohm/um where M5 has 19.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The flow times with scan_en free, so that both the functional and the shift
# paths into every scan flop get repaired (hold above all). scan_en itself is
# held constant in both sign-off modes, so its own paths are left untimed and
# only its fanout is buffered.
proc read_flow_constraints {} {
  source constraints/sre_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb.tmp
  file rename -force $stage_dir/$name.odb.tmp $stage_dir/$name.odb
}

proc count_masters {patterns} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        incr count
        break
      }
    }
  }
  return $count
}

proc report_stage {name} {
  global stage_dir
  set file $stage_dir/reports/$name.rpt
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  set flops [count_masters {DFF* SDF*}]
  set scan_flops [count_masters {SDF*}]
  set taps [count_masters {TAPCELL*}]
  set slvt [count_masters {*_ASAP7_75t_SL}]
  set lvt [count_masters {*_ASAP7_75t_L}]
  set rvt [count_masters {*_ASAP7_75t_R}]
  set stream [open $file w]
  puts $stream "cells $cells (flops $flops, scan flops $scan_flops, taps $taps)"
  puts $stream "vt SLVT $slvt LVT $lvt RVT $rvt"
  puts $stream "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $stream "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  close $stream
  tee -quiet -append -file $file {report_design_area}
  tee -quiet -append -file $file {report_checks -path_delay max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  tee -quiet -append -file $file {report_checks -path_delay min -group_path_count 3 -digits 1}
  tee -quiet -append -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set stream [open $file r]
  for {set line 0} {$line < 4} {incr line} {
    puts "$name: [gets $stream]"
  }
  close $stream
}

proc count_named {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Slack by corner, clock latency and skew, and the buffers that the tree and
# hold repair added.
proc report_clock_tree {name} {
  global stage_dir
  set file $stage_dir/reports/$name.rpt
  set stream [open $file w]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts $stream [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  puts $stream "clock_buffers [count_named {^clkbuf_}] hold_buffers [count_named {^hold\d+$}]"
  close $stream
  tee -quiet -append -file $file {report_clock_latency -digits 1}
  tee -quiet -append -file $file {report_clock_skew -setup -digits 1}
  tee -quiet -append -file $file {report_clock_skew -hold -digits 1}
  set stream [open $file r]
  for {set line 0} {$line < [llength [sta::scenes]] + 1} {incr line} {
    puts "$name: [gets $stream]"
  }
  close $stream
}

# Routed wire length by layer.
proc report_routed_length {name} {
  global stage_dir
  tee -quiet -append -file $stage_dir/reports/$name.rpt {report_wire_length -net [get_nets *] -detailed_route -summary}
}

# The router writes its congestion report only when edges overflow. The
# database is then kept under its own name for the congestion map, and the
# stage stops.
proc route_overflow_stop {report name} {
  if {[file exists $report] && [file size $report] > 0} {
    save_stage $name
    error "global route overflows: markers in $report, database $name.odb"
  }
}
