source flow/sre/setup.tcl
source flow/lib/kit.tcl
source flow/lib/port_arcs.tcl

set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set output $::env(ARCS)
set kit_copies $::env(KIT_COPIES)
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

set stream [open $views_dir/${design}_$mode.sdc r]
set sdc_text [read $stream]
close $stream
set port_clocks [sdc_port_clocks $sdc_text]
if {[dict size $port_clocks] == 0} {
  error "${design}_$mode.sdc names no port budget"
}
define_corners $corner

if {$side eq "flat"} {

  # FLAT BLOCK
  # SOURCE is the closed database or the delivered netlist. The block is
  # timed with the derates and uncertainty of its SDC.
  foreach file [concat [kit_liberty $corner] [kit_macro_liberty]] {
    read_liberty -corner $corner [liberty_for_timing $file $kit_copies]
  }
  if {[string match *.odb $::env(SOURCE)]} {
    read_db $::env(SOURCE)
  } else {
    read_verilog $::env(SOURCE)
    link_design $design
  }
  read_spef -corner $corner $::env(SPEF)
  read_sdc_text [sdc_without_drivers $sdc_text]
  set lines [clock_insertion_arcs $corner]
  read_sdc_text [sdc_drivers $sdc_text]

} elseif {$side eq "model"} {

  # MODEL IN A WRAPPER
  # The model is read as given, so the SDC's derates and uncertainty are
  # taken out. A model with an early twin gives the late analysis and the
  # twin the early one. The kit's libraries hold the driving cell.
  set model $::env(MODEL)
  if {[info exists ::env(MODEL_EARLY)]} {
    read_liberty -corner $corner -max $model
    read_liberty -corner $corner -min $::env(MODEL_EARLY)
  } else {
    read_liberty -corner $corner $model
  }
  foreach file [concat [kit_liberty $corner] [kit_macro_liberty]] {
    read_liberty -corner $corner $file
  }
  set stream [open $views_dir/$design.v r]
  set declarations {}
  set names {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction name]} {
      lappend declarations $line
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $stream
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  set stream [file tempfile wrapper .v]
  puts $stream "module ${design}_wrapper ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $design u_$design ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  file delete $wrapper
  link_design ${design}_wrapper

  regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text {} sdc_text
  regsub -all -line {^current_design .*$} $sdc_text {} sdc_text
  read_sdc_text $sdc_text
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_clock_uncertainty 0 [all_clocks]
  set lines [model_insertion_arcs $model]

} else {
  error "SIDE is flat or model, not $side"
}

zero_port_budgets $port_clocks
set lines [concat $lines [data_port_arcs $port_clocks $corner]]
write_arcs $output $lines
puts "[llength $lines] arcs of $design $mode $corner ($side) in $output"
