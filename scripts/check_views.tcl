source flow/sre/setup.tcl
source flow/lib/kit.tcl

set views_dir $::env(VIEWS_DIR)
set mode $::env(MODE)
set corners $::env(CORNERS)
set failures 0

proc check {condition message} {
  global failures
  if {$condition} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc finish {} {
  global failures mode
  if {$failures} {
    puts "VIEWS CHECK FAIL: $mode, $failures failures"
    exit 1
  }
  puts "VIEWS CHECK PASS: $mode"
  exit 0
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# VIEWS PRESENT
set files [list $design.gds $design.lef $design.v ${design}_$mode.sdc pin_order.txt]
foreach corner $corners {
  lappend files ${design}_$corner.spef ${design}_${mode}_${corner}_late.lib ${design}_${mode}_${corner}_early.lib
}
foreach file $files {
  set path $views_dir/$file
  check [expr {[file exists $path] && [file size $path] > 0}] "$file present"
}
if {$failures} {
  finish
}
set stream [open $views_dir/$design.gds r]
fconfigure $stream -translation binary
binary scan [read $stream 4] H8 gds_header
close $stream
check [expr {$gds_header eq "00060002"}] "$design.gds begins with a stream header ($gds_header)"
foreach corner $corners {
  set stream [open $views_dir/${design}_$corner.spef r]
  set spef_head [read $stream 4096]
  close $stream
  check [regexp "\\*DESIGN \"$design\"" $spef_head] "${design}_$corner.spef names the design $design"
}

# NETLIST PORTS
# The ports of the delivered netlist are the reference for every other view.
set ports {}
set directions [dict create]
set stream [open $views_dir/$design.v r]
set header 0
while {[gets $stream line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set header 1
  } elseif {$header && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports $name
      dict set directions $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
        dict set directions "$name\[$bit\]" $direction
      }
    }
  } elseif {$header && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $stream
check [expr {[llength $ports] > 0}] "$design.v declares [llength $ports] port bits"

# ABSTRACT
set lef_ok [expr {![catch {
  foreach file [kit_lef] {
    read_lef $file
  }
  read_lef $views_dir/$design.lef
} message]}]
check $lef_ok "$design.lef reads[expr {$lef_ok ? "" : ": $message"}]"
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  check 0 "$design.lef holds the macro $design"
  finish
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
check [expr {[$master getType] eq "BLOCK"}] "$design is a block ([$master getType]) of [format {%.3f x %.3f} $width $height] um"
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] $mterm
}
set missing {}
set wrong_direction {}
set inside {}
set pin_layers {}
foreach port $ports {
  if {![dict exists $lef_pins $port]} {
    lappend missing $port
    continue
  }
  set mterm [dict get $lef_pins $port]
  if {[string tolower [$mterm getIoType]] ne [dict get $directions $port]} {
    lappend wrong_direction $port
  }
  # A pin must reach the outline, where the top's wire meets it.
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_layers [[$box getTechLayer] getName]
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] || [$box yMax] >= [$master getHeight]} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend inside $port
  }
}
check [expr {[llength $missing] == 0}] "every port has a LEF pin ([llength $missing] missing[expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}])"
check [expr {[llength $wrong_direction] == 0}] "LEF pin directions match the netlist ([llength $wrong_direction] differ)"
check [expr {[llength $inside] == 0}] "every signal pin reaches the outline ([llength $inside] do not), on [lsort -unique $pin_layers]"
set extra {}
foreach name [dict keys $lef_pins] {
  if {![dict exists $directions $name] && $name ni {VDD VSS}} {
    lappend extra $name
  }
}
check [expr {[llength $extra] == 0}] "no LEF pin outside the netlist ([llength $extra] extra)"
foreach {supply type} {VDD POWER VSS GROUND} {
  set layers {}
  set shapes 0
  if {[dict exists $lef_pins $supply] && [[dict get $lef_pins $supply] getSigType] eq $type} {
    foreach mpin [[dict get $lef_pins $supply] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
  }
  check [expr {$shapes > 0}] "$supply is a $type pin of $shapes shapes on [lsort -unique $layers]"
}
set obstructed {}
set covered {}
foreach box [$master getObstructions] {
  set layer_name [[$box getTechLayer] getName]
  lappend obstructed $layer_name
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered $layer_name
  }
}
check [expr {[llength $obstructed] > 0}] "obstructions on [lsort -unique $obstructed]"

# A top must not route inside the outline on any layer that the block uses.
set open_layers {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer_name ni $covered} {
    lappend open_layers $layer_name
  }
}
check [expr {[llength $open_layers] == 0}] "obstructions cover the whole outline on M1 to M9 ([llength $open_layers] layers not: $open_layers)"
set clock_uses {}
foreach clock {clk csr_clk} {
  set use [expr {[dict exists $lef_pins $clock] ? [[dict get $lef_pins $clock] getSigType] : "missing"}]
  lappend clock_uses "$clock $use"
}
check [expr {$clock_uses eq "{clk CLOCK} {csr_clk CLOCK}"}] "clock pins are of use CLOCK ([join $clock_uses {, }])"
check [$master getSymmetryX] "$design may be mirrored about the x axis (SYMMETRY X)"

# TIMING MODELS
# csr_rdata[31] and res_data[61] are tied off and csr_wdata[31:24] is never
# read, so these bits carry no arc. The kit gives its tie cell no
# max_capacitance and the unread bits reach no cell, so they carry no design
# rule limit either.
set constant_outputs {res_data[61] csr_rdata[31]}
set unread_inputs {csr_wdata[24] csr_wdata[25] csr_wdata[26] csr_wdata[27] csr_wdata[28] csr_wdata[29] \
  csr_wdata[30] csr_wdata[31]}

# Every corner's pair of models is read into one session with its own corner,
# the late one for the late analysis and the early one for the early, as a
# top reads them, beside the kit's libraries, which hold the SDC's driving
# cell.
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  foreach {side suffix} {-max late -min early} {
    set file $views_dir/${design}_${mode}_${corner}_$suffix.lib
    set read_ok [expr {![catch {read_liberty -corner $corner $side $file} message]}]
    check $read_ok "[file tail $file] reads[expr {$read_ok ? "" : ": $message"}]"
    if {!$read_ok} {
      finish
    }
    set library_name [expr {$suffix eq "late" ? "${design}_${mode}_$corner" : "${design}_${mode}_${corner}_early"}]
    set library [sta::find_liberty $library_name]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $design]}]
    if {$cell eq "NULL"} {
      check 0 "[file tail $file] holds the library $library_name with the cell $design"
      finish
    }
    set missing {}
    foreach port $ports {
      if {[$cell find_liberty_port $port] eq "NULL"} {
        lappend missing $port
      }
    }
    check [expr {[llength $missing] == 0}] "[file tail $file] has every port ([llength $missing] missing[expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}])"
    set area [get_property [get_lib_cells $library_name/$design] area]
    check [expr {abs($area - $width * $height) < 0.01}] "[file tail $file] gives the outline's area ($area um2)"

    # OpenSTA reads a simple attribute without its semicolon, stricter
    # readers do not.
    set stream [open $file r]
    set lib_text [read $stream]
    close $stream
    set unterminated [regexp -all -line {^\s*\w+\s*:[^;\{]*$} $lib_text]
    check [expr {$unterminated == 0}] "[file tail $file] ends every simple attribute with a semicolon ($unterminated do not)"

    # SUPPLIES
    # The corner's voltage is the nominal voltage of its kit Liberty.
    set stream [open [lindex [kit_liberty $corner] 0] r]
    regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} [read $stream] -> kit_voltage
    close $stream
    set voltages [dict create]
    foreach {-> supply value} [regexp -all -inline {\n\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)} $lib_text] {
      dict lappend voltages $supply $value
    }
    set found {}
    foreach supply {VDD VSS} {
      lappend found "$supply [expr {[dict exists $voltages $supply] ? [join [dict get $voltages $supply] ,] : "none"}]"
    }
    check [expr {[info exists kit_voltage] && [dict exists $voltages VDD] && [dict exists $voltages VSS]
                 && [dict get $voltages VDD] == $kit_voltage && [dict get $voltages VSS] == 0}] \
      "[file tail $file]: voltage_map [join $found {, }] V (kit $corner [expr {[info exists kit_voltage] ? $kit_voltage : "none"}] V, VSS 0)"
    unset -nocomplain kit_voltage
    set found {}
    set bad_supplies 0
    foreach {supply type} {VDD primary_power VSS primary_ground} {
      set written 0
      if {[regexp [format {pg_pin\(\s*"?%s"?\s*\)\s*\{([^\}]*)\}} $supply] $lib_text -> body]} {
        set written [expr {[regexp [format {pg_type\s*:\s*"?%s"?\s*;} $type] $body]
                           && [regexp [format {voltage_name\s*:\s*"?%s"?\s*;} $supply] $body]}]
      }
      set supply_port [$cell find_liberty_port $supply]
      set read_as_supply [expr {$supply_port ne "NULL" && [$supply_port is_pwr_gnd]}]
      lappend found "$supply [expr {$written ? $type : "missing"}][expr {$read_as_supply ? "" : " (not read as a supply)"}]"
      if {!$written || !$read_as_supply} {
        incr bad_supplies
      }
    }
    check [expr {$bad_supplies == 0}] "[file tail $file]: supply pins [join $found {, }]"

    # PIN LIMITS
    # Limits are converted from the model's own units. A unit slip shows as a
    # limit outside 1 ps to 1 ns or 0.1 fF to 2 pF.
    set pin_attributes [dict create]
    set pin ""
    foreach line [split $lib_text "\n"] {
      if {[regexp {^\s*(?:bus|pg_pin)\(} $line]} {
        set pin ""
      } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        dict set pin_attributes $pin {}
      } elseif {$pin ne "" && [regexp {^\s*(max_transition|max_capacitance|related_power_pin|related_ground_pin)\s*:\s*"?([^";]+)"?\s*;} $line -> attribute value]} {
        dict set pin_attributes $pin $attribute $value
      }
    }
    set scales {}
    if {[regexp {\n\s*time_unit\s*:\s*"1ps"\s*;} $lib_text]} {
      dict set scales max_transition 1.0
    } elseif {[regexp {\n\s*time_unit\s*:\s*"1ns"\s*;} $lib_text]} {
      dict set scales max_transition 1000.0
    }
    if {[regexp -nocase {\n\s*capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $lib_text]} {
      dict set scales max_capacitance 1.0
    } elseif {[regexp -nocase {\n\s*capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $lib_text]} {
      dict set scales max_capacitance 1000.0
    }
    check [expr {[dict size $scales] == 2}] "[file tail $file] states its time and load units in ps or ns and fF or pF"
    set unrelated {}
    foreach port $ports {
      set attributes [expr {[dict exists $pin_attributes $port] ? [dict get $pin_attributes $port] : {}}]
      if {![dict exists $attributes related_power_pin] || [dict get $attributes related_power_pin] ne "VDD"
          || ![dict exists $attributes related_ground_pin] || [dict get $attributes related_ground_pin] ne "VSS"} {
        lappend unrelated $port
      }
    }
    check [expr {[llength $unrelated] == 0}] \
      "[file tail $file]: related_power_pin VDD and related_ground_pin VSS on every signal pin ([llength $unrelated] without[expr {[llength $unrelated] ? ": [lrange $unrelated 0 4]" : ""}])"
    foreach {attribute direction exempt unit low high} [list \
        max_transition input $unread_inputs ps 1.0 1000.0 \
        max_capacitance output $constant_outputs fF 0.1 2000.0] {
      set without {}
      set outside {}
      set values {}
      foreach port $ports {
        if {[dict get $directions $port] ne $direction || $port in $exempt} {
          continue
        }
        set attributes [expr {[dict exists $pin_attributes $port] ? [dict get $pin_attributes $port] : {}}]
        if {![dict exists $attributes $attribute] || ![string is double -strict [dict get $attributes $attribute]]} {
          lappend without $port
          continue
        }
        set value [expr {[dict get $attributes $attribute] * ([dict exists $scales $attribute] ? [dict get $scales $attribute] : 0.0)}]
        lappend values $value
        if {$value < $low || $value > $high} {
          lappend outside $port
        }
      }
      set range [expr {[llength $values] ? [format "%.3f to %.3f %s" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $unit] : "none"}]
      check [expr {[llength $values] > 0 && [llength $without] == 0 && [llength $outside] == 0}] \
        "[file tail $file]: $attribute on [llength $values] ${direction}s, $range ([llength $without] without[expr {[llength $without] ? ": [lrange $without 0 4]" : ""}], [llength $outside] outside $low to $high $unit)"
    }
  }
  foreach kit_file [concat [kit_liberty $corner] [kit_macro_liberty]] {
    read_liberty -corner $corner $kit_file
  }
}
if {$failures} {
  finish
}

# WRAPPER
# One instance of the block under a top of the same ports.
set buses [dict create]
foreach port $ports {
  regsub {\[\d+\]$} $port {} name
  dict set buses $name [dict get $directions $port]
}
set stream [file tempfile wrapper .v]
puts $stream "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
set stream_ports [open $views_dir/$design.v r]
while {[gets $stream_ports line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s} $line]} {
    puts $stream $line
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $stream_ports
set connections {}
foreach name [dict keys $buses] {
  lappend connections ".$name\($name\)"
}
puts $stream "  $design u_$design ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
file delete $wrapper
link_design ${design}_wrapper

# CONSTRAINTS
# The delivered SDC counts each budget from a register inside the block,
# which a model does not have. Against the model each port delay therefore
# counts from the clock pin. The block's name is left out, because the
# wrapper is the top, and so are the driving cells, as when the models were
# written. Any other warning while it is read is a failure.
set stream [open $views_dir/${design}_$mode.sdc r]
set sdc_text [read $stream]
close $stream
set references [regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text {} sdc_text]
regsub -all -line {^(current_design|set_driving_cell) .*$} $sdc_text {} sdc_text
set stream [file tempfile boundary_sdc .sdc]
puts $stream $sdc_text
close $stream
set sdc_output ""
set sdc_ok [expr {![catch {tee -quiet -variable sdc_output [list read_sdc $boundary_sdc]} message]}]
file delete $boundary_sdc
check $sdc_ok "${design}_$mode.sdc reads against the models[expr {$sdc_ok ? "" : ": $message"}]"
set sdc_warnings [regexp -all -line -inline {^.*(WARNING|ERROR|Warning|Error).*$} $sdc_output]
check [expr {[llength $sdc_warnings] == 0}] "no warning from the SDC ([llength $sdc_warnings][expr {[llength $sdc_warnings] ? ": [lindex $sdc_warnings 0]" : ""}]), $references reference pins taken out"
if {!$sdc_ok} {
  finish
}

# The models carry the block's own derates and uncertainty, so they are
# reported as written.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty 0 [all_clocks]

# CLOCK INSERTION
# The clock pins' tree delays as the model states them, rise edge.
foreach clock {clk csr_clk} {
  set absent {}
  foreach corner $corners {
    set stream [open $views_dir/${design}_${mode}_${corner}_late.lib r]
    set lib_text [read $stream]
    close $stream
    set start [string first "pin(\"$clock\")" $lib_text]
    set end [string first "    pin(" $lib_text [expr {$start + 1}]]
    set block [expr {$start < 0 ? "" : [string range $lib_text $start $end]}]
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $side]
      if {[regexp $pattern $block -> value]} {
        set insertion($clock,$corner,$side) [format %.1f $value]
      } else {
        set insertion($clock,$corner,$side) -
        lappend absent "$corner $side"
      }
    }
  }
  check [expr {[llength $absent] == 0}] "$clock: tree delays at every corner[expr {[llength $absent] ? " ([llength $absent] missing: [lrange $absent 0 2])" : ""}]"
}

# PORT ARCS
# Key ports and the clock of their arcs, by mode.
set no_arc [concat $constant_outputs $unread_inputs]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
if {$mode eq "func"} {
  set groups [list \
    res_data output clk res_data \
    res_valid,res_last,s_ready output clk {res_valid res_last s_ready} \
    s_data input clk s_data \
    s_valid,s_first,res_ready input clk {s_valid s_first res_ready} \
    csr_ack,csr_rdata output csr_clk {csr_ack csr_rdata} \
    csr_req,csr_we,csr_addr,csr_wdata input csr_clk {csr_req csr_we csr_addr csr_wdata} \
    rst_n setup clk rst_n \
    csr_rst_n setup csr_clk csr_rst_n \
    {scan_out[15:1]} output clk $core_scan_out \
    {scan_out[0]} output csr_clk {scan_out[0]}]
} else {
  set groups [list \
    {scan_in[15:1]} input clk $core_scan_in \
    {scan_in[0]} input csr_clk {scan_in[0]} \
    {scan_out[15:1]} output clk $core_scan_out \
    {scan_out[0]} output csr_clk {scan_out[0]} \
    res_data output clk res_data \
    csr_ack,csr_rdata output csr_clk {csr_ack csr_rdata}]
}

# Per bit and corner: clock-to-output (late and early) at outputs, setup and
# hold at inputs. Corners are listed slowest first. A faster corner's late
# clock-to-output must stay below 85% of the slowest corner's. The kit's TT
# and FF cells give 72 to 77% and 55 to 63% of SS on these ports, while a fast
# model written with the slow corner also loaded gave 97 to 99%.
set faster_ratio 0.85
proc arc {port corner side clock_name} {
  global directions
  if {[dict get $directions $port] eq "output"} {
    set ends [sta::find_timing_paths -to [get_ports $port] -path_delay $side -corner $corner]
  } else {
    set ends [sta::find_timing_paths -from [get_ports $port] -path_delay $side -corner $corner]
  }
  foreach end $ends {
    set clock [$end target_clk]
    if {$clock eq "NULL" || [sta::get_name $clock] ne $clock_name} {
      continue
    }
    if {[dict get $directions $port] eq "output"} {
      return [ps [$end data_arrival_time]]
    }
    if {[$end is_check] || [$end is_path_delay]} {
      return [ps [$end margin]]
    }
  }
  return ""
}

set rows {}
foreach {label kind clock patterns} $groups {
  set bits {}
  foreach pattern $patterns {
    foreach port $ports {
      regsub {\[\d+\]$} $port {} base
      if {($port eq $pattern || $base eq $pattern) && $port ni $no_arc && $port ni $bits} {
        lappend bits $port
      }
    }
  }
  set sides [dict get {output {max min} input {max min} setup {max}} $kind]
  set row [list $label $kind $clock]
  set absent {}
  set not_faster {}
  foreach corner $corners {
    foreach side $sides {
      set worst($corner,$side) ""
    }
  }
  foreach port $bits {
    set previous ""
    foreach corner $corners {
      foreach side $sides {
        set value [arc $port $corner $side $clock]
        if {$value eq ""} {
          lappend absent "$port $corner $side"
          continue
        }
        # Late arrival and setup take the largest bit, early arrival the
        # smallest, and hold the largest.
        set current $worst($corner,$side)
        if {$current eq "" || ($kind eq "output" && $side eq "min" ? $value < $current : $value > $current)} {
          set worst($corner,$side) $value
        }
        if {$kind eq "output" && $side eq "max"} {
          if {$previous ne "" && ($value >= $previous || $value > $faster_ratio * $slowest)} {
            lappend not_faster "$port $corner"
          }
          if {$previous eq ""} {
            set slowest $value
          }
          set previous $value
        }
      }
    }
  }
  check [expr {[llength $bits] > 0 && [llength $absent] == 0}] \
    "$label ([llength $bits]): arcs on $clock at every corner[expr {[llength $absent] ? " ([llength $absent] missing: [lrange $absent 0 2])" : ""}]"
  if {$kind eq "output"} {
    check [expr {[llength $not_faster] == 0}] \
      "$label: clock-to-output falls from corner to corner ([join $corners { > }]), each below [expr {round($faster_ratio * 100)}]% of [lindex $corners 0][expr {[llength $not_faster] ? ", not at [lrange $not_faster 0 2]" : ""}]"
  }
  foreach corner $corners {
    foreach side $sides {
      lappend row $worst($corner,$side)
    }
  }
  lappend rows $row
}

# REPORT
puts ""
puts "Port timing of the $mode models, ps, at the SDC's 5 fF load. Outputs:"
puts "clock-to-output late / early. Inputs: setup / hold (largest bit). Clock pins:"
puts "tree delay min / max as the model states it."
set heading [format "%-36s %-7s %-8s" port arc clock]
foreach corner $corners {
  append heading [format " %17s" $corner]
}
puts $heading
foreach clock {clk csr_clk} {
  set line [format "%-36s %-7s %-8s" $clock tree $clock]
  foreach corner $corners {
    append line [format " %17s" "$insertion($clock,$corner,min) / $insertion($clock,$corner,max)"]
  }
  puts $line
}
foreach row $rows {
  lassign $row label kind clock
  set values [lrange $row 3 end]
  set line [format "%-36s %-7s %-8s" $label [dict get {output out input in setup setup} $kind] $clock]
  if {$kind eq "setup"} {
    foreach value $values {
      append line [format " %17s" $value]
    }
  } else {
    foreach {late early} $values {
      append line [format " %17s" "$late / $early"]
    }
  }
  puts $line
}
puts ""
finish
