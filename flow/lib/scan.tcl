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
    $out_port disconnect
    $out_port connect $previous
    remove_dead_drivers $old_net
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
