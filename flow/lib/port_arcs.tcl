# PORT ARCS
# A port's arcs are timed as a top reads them. Every budget is set to zero at
# the clock port's edge, and each arc is the worst over the port's paths to or
# from one clock, for each data edge. Inputs give setup (the clock period less
# the setup slack) and hold (less the hold slack), outputs the late and early
# arrival, and clock pins the tree's insertion from the pin to the earliest
# and the latest register or memory. Figures are in ps, one arc a line:
#   port clock kind edge value

# The clock of each port budget, as the delivered SDC names it.
proc sdc_port_clocks {sdc_text} {
  set clocks [dict create]
  foreach line [split $sdc_text "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction clock port]} {
      dict set clocks $port [list $direction $clock]
    }
  }
  return $clocks
}

# The SDC without its driving cells, which the model writer would count into
# every arc.
proc sdc_without_drivers {sdc_text} {
  regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text
  return $sdc_text
}

proc sdc_drivers {sdc_text} {
  return [join [regexp -all -line -inline {^set_driving_cell .*$} $sdc_text] "\n"]
}

proc read_sdc_text {text} {
  set stream [file tempfile path .sdc]
  puts $stream $text
  close $stream
  read_sdc $path
  file delete $path
}

# LIBERTY FOR TIMING
# The kit's clock gates pass CLK to GCLK only "when" ENA or SE is 1, and
# OpenSTA passes no edge at all once either is held at 1. In shift mode every
# register behind a gate would go untimed, so the sequential libraries are
# read from copies without that condition on the clock arc, as sign-off reads
# them.
proc liberty_for_timing {file copies} {
  if {![string match *_SEQ_* $file]} {
    return $file
  }
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set gates [regsub -all {(timing_type : combinational_(?:rise|fall);\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$gates == 0} {
    error "$file: no clock gate arc with the ENA or SE condition"
  }
  file mkdir $copies
  set copy $copies/[file tail $file]
  set stream [open $copy.[pid] w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $copy.[pid] $copy
  return $copy
}

# CLOCK INSERTION
# Read before the driving cells are set, so that it counts from the pin.
proc clock_insertion_arcs {corner} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set fall_time [lindex [$clock waveform] 1]
    set sinks [all_registers -clock $name -clock_pins]
    if {[llength $sinks] == 0} {
      error "clock $name reaches no register"
    }
    foreach edge {rise fall} {
      set latest ""
      set earliest ""
      foreach sink $sinks {
        set late [get_property $sink arrival_max_$edge]
        set early [get_property $sink arrival_min_$edge]
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
      }
      set offset [expr {$edge eq "fall" ? $fall_time * 1e12 : 0.0}]
      lappend lines "$name $name insertion_max $edge [format %.3f [expr {$latest - $offset}]]"
      lappend lines "$name $name insertion_min $edge [format %.3f [expr {$earliest - $offset}]]"
    }
  }
  return $lines
}

# The tree delays that a model states on its clock pins.
proc model_insertion_arcs {model} {
  set stream [open $model r]
  set text [read $stream]
  close $stream
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
      error "[file tail $model] has no clock pin $name"
    }
    set end [string first "    pin(" $text [expr {$start + 1}]]
    set block [string range $text $start $end]
    foreach side {max min} {
      foreach edge {rise fall} {
        set pattern [format {timing_type : %s_clock_tree_path;.*?cell_%s\(scalar\) \{\s*values\("([-0-9.]+)"} $side $edge]
        if {[regexp $pattern $block -> value]} {
          lappend lines "$name $name insertion_$side $edge [format %.3f $value]"
        }
      }
    }
  }
  return $lines
}

# PORT BUDGETS AT ZERO
# The reset pins' path delay limit is taken off, so that they are timed
# against the clock as a top reads the model. Their hold stays false.
proc zero_port_budgets {port_clocks} {
  dict for {port entry} $port_clocks {
    lassign $entry direction clock
    if {$direction eq "input"} {
      unset_path_exceptions -setup -from [get_ports $port]
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# DATA PORT ARCS
proc data_port_arcs {port_clocks corner} {
  set lines {}
  dict for {port entry} $port_clocks {
    lassign $entry direction clock
    set period [[sta::find_clock $clock] period]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set sides {max setup min hold}
      } else {
        set sides {max late min early}
      }
      foreach {side kind} $sides {
        if {$direction eq "input"} {
          set ends [sta::find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
            -corner $corner -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [sta::find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
            -corner $corner -group_path_count 1 -endpoint_path_count 1]
        }
        set value ""
        foreach end $ends {
          set target [$end target_clk]
          if {$target eq "NULL" || [get_name $target] ne $clock} {
            continue
          }
          if {$direction eq "output"} {
            set arc [expr {[$end data_arrival_time] * 1e12}]
            set worse [expr {$value eq "" || ($kind eq "late" ? $arc > $value : $arc < $value)}]
          } elseif {$kind eq "hold"} {
            set arc [expr {-[$end slack] * 1e12}]
            set worse [expr {$value eq "" || $arc > $value}]
          } else {
            if {![$end is_check]} {
              continue
            }
            set arc [expr {($period - [$end slack]) * 1e12}]
            set worse [expr {$value eq "" || $arc > $value}]
          }
          if {$worse} {
            set value $arc
          }
        }
        if {$value ne ""} {
          lappend lines "$port $clock $kind $edge [format %.3f $value]"
        }
      }
    }
  }
  return $lines
}

proc write_arcs {file lines} {
  set stream [open $file.tmp w]
  puts $stream [join $lines "\n"]
  close $stream
  file rename -force $file.tmp $file
}
