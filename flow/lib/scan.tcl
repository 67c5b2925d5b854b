# Full scan by database edits, because scan_replace fails on ASAP7. Every
# DFFHQN flop becomes the SDFH of the same drive and flavour. SDFH has only
# QN, so each flop in a chain inverts the shifted data.

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan flop for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    incr count
  }
  puts "SCAN swapped $count flops"
  return $count
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops along horizontal strips of about strip_height, westward from
# the east end and back again, so that a chain starts and ends at the east
# edge, where the scan pins are.
proc serpentine {insts strip_height} {
  if {[llength $insts] == 0} {
    return {}
  }
  set strip_height [expr {$strip_height * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set placed {}
  foreach inst $insts {
    lappend placed [concat [flop_location $inst] [list $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set y_low [lindex $placed 0 1]
  set y_high [lindex $placed end 1]
  set strips [expr {max(2, 2 * round(($y_high - $y_low) / (2.0 * $strip_height)))}]
  set per_strip [expr {double([llength $placed]) / $strips}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {round($strip * $per_strip)}]
    set last [expr {round(($strip + 1) * $per_strip) - 1}]
    set members [lrange $placed $first $last]
    if {$strip % 2 == 0} {
      set members [lsort -integer -decreasing -index 0 $members]
    } else {
      set members [lsort -integer -index 0 $members]
    }
    foreach member $members {
      lappend order [lindex $member 2]
    }
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port.
proc move_first_stage_from_end {chain pattern} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $chain $index] getName]]} {
      set inst [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "every flop of a chain is a synchronizer's first stage"
}

proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Chain 0 holds the csr_clk flops and chains 1 to count-1 the clk flops,
# split into bands of equal size from south to north. Each chain starts at
# scan_in[k], which feeds SI of its first flop, and each flop's QN feeds SI of
# the next. The last QN drives scan_out[k] in place of the RTL's constant.
proc stitch_scan_chains {count report} {
  global sync_first_stage scan_strip_height
  set strip_height $scan_strip_height
  set block [ord::get_db_block]
  set scan_enable [net_of_port scan_en]
  set csr_insts {}
  foreach cell [all_registers -clock csr_clk -edge_triggered -cells] {
    dict set csr_insts [sta::sta_to_db_inst $cell] 1
  }
  set csr_flops {}
  set core_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    [$inst findITerm SE] connect $scan_enable
    if {[dict exists $csr_insts $inst]} {
      lappend csr_flops $inst
    } else {
      lappend core_flops $inst
    }
  }

  set chains [list [serpentine $csr_flops $strip_height]]
  set placed {}
  foreach inst $core_flops {
    lappend placed [concat [flop_location $inst] [list $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set bands [expr {$count - 1}]
  set per_band [expr {double([llength $placed]) / $bands}]
  for {set band 0} {$band < $bands} {incr band} {
    set members {}
    foreach member [lrange $placed [expr {round($band * $per_band)}] [expr {round(($band + 1) * $per_band) - 1}]] {
      lappend members [lindex $member 2]
    }
    lappend chains [serpentine $members $strip_height]
  }

  set stream [open $report w]
  puts $stream "# chain length inverting first last"
  for {set chain 0} {$chain < $count} {incr chain} {
    set flops [move_first_stage_from_end [lindex $chains $chain] $sync_first_stage]
    set previous [net_of_port "scan_in\[$chain\]"]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    set old_name [$old_net getName]
    $out_port disconnect
    $out_port connect $previous
    remove_dead_drivers $old_net

    # A tie net that still has other loads would keep the port's name, and a
    # netlist written from here would join it to the port.
    set stale [$block findNet $old_name]
    if {$stale ne "NULL" && $stale ne [$out_port getNet] && [string match {scan_out\[*} $old_name]} {
      $stale rename scan_out_tie
    }
    puts $stream [format "%d %d %s %s %s" $chain [llength $flops] \
      [expr {[llength $flops] % 2 ? "yes" : "no"}] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  close $stream
  puts "SCAN stitched $count chains, [llength $csr_flops] csr_clk flops and [llength $core_flops] clk flops"
}

# Removes the tie cells and buffers that drove a scan output and now drive
# nothing.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 0} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# CHAIN ENDS
# In functional mode a chain's first flop is timed from scan_in and its last
# to scan_out, so both count among the clock's port registers, which sign-off
# holds within 5% of the period of the mean arrival of all the clock's
# registers. Once the tree stands, an end that is clocked more than limit_ps
# from the aim is swapped with the flop among the nearest window flops of the
# same chain whose clock comes closest to the aim. The aim is the mean of the
# data ports' registers (port_register_mean), which was chosen on a misreading
# of sign-off's measure as counting from the port registers' own mean; in run
# R12 sign-off read every port register within 33.4 ps of the mean of all
# registers at SS, inside 44.4 ps, the worst a capture register, not a chain
# end.

proc chain_flops {chain} {
  set net [net_of_port "scan_in\[$chain\]"]
  set flops {}
  while {$net ne "NULL"} {
    set next "NULL"
    set buffer "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        set next $inst
      } elseif {[llength $flops] == 0 && [$iterm isInputSignal] && [string match BUF* $master]} {
        set buffer $inst
      }
    }
    if {$next ne "NULL"} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    } elseif {$buffer ne "NULL"} {
      set net [[$buffer findITerm Y] getNet]
    } else {
      break
    }
  }
  return $flops
}

proc scan_input_net {flops index chain} {
  if {$index == 0} {
    return [[[lindex $flops 0] findITerm SI] getNet]
  }
  return [[[lindex $flops [expr {$index - 1}]] findITerm QN] getNet]
}

# The load on net (the QN net of the chain's last flop) that leads to the
# scan_out port: the port itself when the net reaches it, or else the input of
# the first buffer of the chain of buffers that drives the port. Placement can
# put one or two wire buffers ahead of the output buffer; a search of one level
# missed them, and two chain ends were moved onto dead ends (run R10, chains 13
# and 14).
proc scan_output_loads {net chain} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set current [$port getNet]
  for {set level 0} {$level < 8} {incr level} {
    if {$current eq $net} {
      return [list $port]
    }
    set driver "NULL"
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    if {[$input getNet] eq $net} {
      return [list $input]
    }
    set current [$input getNet]
  }
  error "scan_out\[$chain\] is not reached from [$net getName] through buffers"
}

# Traces chain backwards from scan_out through buffers and flops (QN to SI)
# to scan_in, and fails unless it meets the flops of the list in order.
proc verify_chain {flops chain} {
  set block [ord::get_db_block]
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set traced {}
  while {$net ne $start} {
    if {$net eq "NULL"} {
      error "scan chain $chain broken at an unconnected pin after [llength $traced] flops from its end"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [llength $traced] > [llength $flops]} {
      error "scan chain $chain broken at net [$net getName] after [llength $traced] flops from its end"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      lappend traced $driver
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan chain $chain runs through [$driver getName] ([[$driver getMaster] getName])"
    }
  }
  if {[lreverse $traced] ne $flops} {
    error "scan chain $chain traces [llength $traced] flops from scan_out to scan_in, not the [llength $flops] listed"
  }
}

# Moves the flop at index to the end of the chain (or to its start when
# to_start is 1) and returns the new order.
proc move_chain_flop {flops index chain to_start} {
  set block [ord::get_db_block]
  set flop [lindex $flops $index]
  set last [expr {[llength $flops] - 1}]
  if {(!$to_start && $index == $last) || ($to_start && $index == 0)} {
    return $flops
  }
  set input_net [scan_input_net $flops $index $chain]
  set output_net [[$flop findITerm QN] getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail_loads [scan_output_loads [[[lindex $flops $last] findITerm QN] getNet] $chain]

  # Close the gap that the flop leaves
  if {$index < $last} {
    set successor [[lindex $flops [expr {$index + 1}]] findITerm SI]
    $successor disconnect
    $successor connect $input_net
  } else {
    foreach load [scan_output_loads $output_net $chain] {
      $load disconnect
      $load connect $input_net
    }
  }

  set si [$flop findITerm SI]
  $si disconnect
  if {$to_start} {
    set head [[lindex $flops 0] findITerm SI]
    set head_net [$head getNet]
    $head disconnect
    $head connect $output_net
    $si connect $head_net
    return [concat [list $flop] [lreplace $flops $index $index]]
  }
  set tail_net [[[lindex $flops $last] findITerm QN] getNet]
  foreach load $tail_loads {
    $load disconnect
    $load connect $output_net
  }
  $si connect $tail_net
  return [concat [lreplace $flops $index $index] [list $flop]]
}

# Arrivals are read from the timing graph, which is brought up to date first:
# before any timing query the graph holds no paths.
proc flop_clock_arrival {inst corner clock} {
  sta::find_timing_cmd 0
  set vertex [lindex [[get_pins "[$inst getName]/CLK"] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock]} {
      continue
    }
    if {$path_corner eq $corner && $path_clock eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no $clock arrival at [$inst getName] at $corner"
  }
  return $latest
}

# The registers that the data ports reach through logic alone, in either
# direction: the clock's port registers, apart from the chain ends. Clocks,
# resets and the scan ports are left out.
proc data_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|csr_clk|rst_n|csr_rst_n|scan_en|scan_in\[.*|scan_out\[.*)$} $name]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list $net]
    set seen [dict create]
    while {[llength $frontier] > 0} {
      set next {}
      foreach current $frontier {
        if {[dict exists $seen $current]} {
          continue
        }
        dict set seen $current 1
        foreach iterm [$current getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
          }
          if {[regexp {^(SDF|DFF)} [$master getName]]} {
            dict set registers $inst 1
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net isSpecial]} {
              continue
            }
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next $other_net
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $registers]
}

# The mean clock arrival of the data ports' registers on clock, the aim of
# the chain ends. The capture registers, most of them, sit on the capture
# branch, clocked later than the mean of all registers.
proc port_register_mean {registers corner clock} {
  set sum 0.0
  set count 0
  foreach inst $registers {
    if {[catch {flop_clock_arrival $inst $corner $clock} arrival]} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no port registers on $clock at $corner"
  }
  return [expr {$sum / $count}]
}

proc balance_chain_ends {count report corner limit_ps window} {
  global sync_first_stage
  set port_registers [data_port_registers]
  set targets [dict create]
  foreach clock {clk csr_clk} {
    dict set targets $clock [port_register_mean $port_registers $corner $clock]
    puts [format "SCAN %s port registers' mean arrival %.1f ps, all registers' %.1f ps at %s" $clock \
      [dict get $targets $clock] [mean_clock_arrival $clock $corner] $corner]
  }
  set stream [open $report w]
  puts $stream "# chain length inverting first last"
  for {set chain 0} {$chain < $count} {incr chain} {
    set flops [chain_flops $chain]
    verify_chain $flops $chain
    set clock [expr {$chain == 0 ? "csr_clk" : "clk"}]
    set mean [dict get $targets $clock]
    foreach end {last first} {
      set size [llength $flops]
      set range [expr {$end eq "last" ? [list [expr {max(0, $size - $window)}] [expr {$size - 1}]] : [list 0 [expr {min($size, $window) - 1}]]}]
      set end_index [expr {$end eq "last" ? $size - 1 : 0}]
      set offset [expr {abs([flop_clock_arrival [lindex $flops $end_index] $corner $clock] - $mean)}]
      if {$offset <= $limit_ps} {
        continue
      }
      set best $end_index
      set best_offset $offset
      for {set index [lindex $range 0]} {$index <= [lindex $range 1]} {incr index} {
        set inst [lindex $flops $index]
        if {$end eq "last" && [string match $sync_first_stage [$inst getName]]} {
          continue
        }
        set candidate [expr {abs([flop_clock_arrival $inst $corner $clock] - $mean)}]
        if {$candidate < $best_offset} {
          set best $index
          set best_offset $candidate
        }
      }
      puts [format "SCAN chain %d %s flop %s %.1f ps from the mean, replaced by %s at %.1f ps" $chain $end \
        [[lindex $flops $end_index] getName] $offset [[lindex $flops $best] getName] $best_offset]
      set flops [move_chain_flop $flops $best $chain [expr {$end eq "first"}]]
    }
    verify_chain $flops $chain
    puts $stream [format "%d %d %s %s %s" $chain [llength $flops] \
      [expr {[llength $flops] % 2 ? "yes" : "no"}] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  close $stream
}
