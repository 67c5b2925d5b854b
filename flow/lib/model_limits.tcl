# DESIGN RULE LIMITS AT THE PORTS
# Each input gets the smallest max_transition of the cell pins that its net
# reaches, and each output its driver's max_capacitance less the block's own
# load on the net (SPEF wire plus the other pins). Figures are in seconds and
# farads. A port whose net reaches no limit (an unread input, an output tied
# off) is left out and listed.

# OpenSTA has no query for a pin's limit, so the limit is read from its
# check report, which gives every pin of the net that has a limit, in the
# command units.
proc net_pin_limits {net_name check} {
  set stream [file tempfile path .rpt]
  close $stream
  report_check_types -$check -verbose -net $net_name -max_count 100000 -digits 6 > $path
  set stream [open $path r]
  set text [read $stream]
  close $stream
  file delete $path
  set quantity [dict get {max_slew time max_capacitance capacitance} $check]
  set scale [sta::unit_scale $quantity]
  set limits [dict create]
  foreach {-> pin value} [regexp -all -inline {Pin (\S+) [\^v]\s*\n\s*max (?:slew|capacitance)\s+([-0-9.eE+]+)} $text] {
    set value [expr {$value * $scale}]
    if {![dict exists $limits $pin] || $value < [dict get $limits $pin]} {
      dict set limits $pin $value
    }
  }
  return $limits
}

proc port_limits {report} {
  set scene [sta::cmd_scene]
  set limits [dict create]
  set stream [open $report w]
  puts $stream [format "%-16s %-16s %10s %10s %10s  %s" port attribute "cell" "block" "model" "limiting pin"]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    set attribute [expr {$direction eq "input" ? "max_transition" : "max_capacitance"}]
    set db_net [$bterm getNet]
    set pins {}
    if {$db_net ne "NULL"} {
      set net [sta::find_net [$db_net getName]]
      if {$net eq "NULL"} {
        error "port $port: OpenSTA finds no net [$db_net getName]"
      }
      set check [expr {$direction eq "input" ? "max_slew" : "max_capacitance"}]
      set pins [dict filter [net_pin_limits [$db_net getName] $check] key */*]
    }
    if {[dict size $pins] == 0} {
      puts $stream [format "%-16s %-16s %10s %10s %10s  %s" $port $attribute - - - "none on the net"]
      continue
    }
    set smallest ""
    foreach {pin value} $pins {
      if {$smallest eq "" || $value < [dict get $pins $smallest]} {
        set smallest $pin
      }
    }
    set limit [dict get $pins $smallest]
    if {$direction eq "input"} {
      dict set limits $port [list $attribute $limit]
      puts $stream [format "%-16s %-16s %10.3f %10s %10.3f  %s" $port $attribute [expr {$limit * 1e12}] - \
        [expr {$limit * 1e12}] $smallest]
      continue
    }

    # The SDC is not read yet, so the port adds no load of its own.
    set block_load [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}]
    set margin [expr {$limit - $block_load}]
    if {$margin <= 0} {
      error "port $port: the block's own load of [expr {$block_load * 1e15}] fF is over the limit of $smallest"
    }
    dict set limits $port [list $attribute $margin]
    puts $stream [format "%-16s %-16s %10.3f %10.3f %10.3f  %s" $port $attribute [expr {$limit * 1e15}] \
      [expr {$block_load * 1e15}] [expr {$margin * 1e15}] $smallest]
  }
  close $stream
  if {[dict size $limits] == 0} {
    error "no port limit found, see $report"
  }
  return $limits
}

# The scale of a Liberty unit such as "1ps", "1ns" or (1,fF).
proc liberty_unit_scale {text} {
  if {![regexp -nocase {^([0-9.]+)\s*(f|p|n|u|m|)(s|f|v)$} $text -> count prefix]} {
    error "unknown Liberty unit $text"
  }
  set prefixes {f 1e-15 p 1e-12 n 1e-9 u 1e-6 m 1e-3 {} 1.0}
  return [expr {$count * [dict get $prefixes [string tolower $prefix]]}]
}
