source flow/lib/openroad.tcl
set_thread_count 1
source flow/lib/query.tcl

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

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc near {a b {tolerance 0.05}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

read_kit SS $::env(DB)
source constraints/sre_func.sdc
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# UTILIZATION
# The core is sized for the routed netlist, so before the clock tree and hold
# repair the figure sits some points under the target. Fillers are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check [expr {$utilization >= 100 * $target_utilization - 8 && $utilization <= 100 * $target_utilization + 8}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2) within 8 points of %.0f%%" \
    $utilization $cell_area $macro_area [expr {100 * $target_utilization}]]

# MACROS
set captures [macros_of fakeram_256x128]
set spectra [macros_of fakeram7_256x32]
set macros [concat $captures $spectra]
check [expr {[llength $captures] == 2 && [llength $spectra] == 4}] "two capture and four spectrum memories"
set capture_x [named $captures *capture_x*]
set capture_y [named $captures *capture_y*]
lassign [box_microns [$capture_x getBBox]] x0 y0 x1 y1
check [expr {[$capture_x getOrient] eq "R180" && [near $x0 $core_x0] && [near $y0 $core_y0]}] \
  "[$capture_x getName] R180 in the south-west corner of the core ([$capture_x getOrient] at $x0 $y0)"
lassign [box_microns [$capture_y getBBox]] x0 y0 x1 y1
check [expr {[$capture_y getOrient] eq "MY" && [near $x0 $core_x0] && [near $y1 $core_y1]}] \
  "[$capture_y getName] MY in the north-west corner of the core ([$capture_y getOrient] at $x0 $y1)"

set east_column {}
set west_column {}
foreach inst $spectra {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {[near $x1 $core_x1]} {
    lappend east_column $inst
    check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] R0 flush with the east core edge"
  } else {
    lappend west_column $inst
    check [expr {[$inst getOrient] eq "MY"}] "[$inst getName] MY in the west column ([$inst getOrient])"
  }
}
check [expr {[llength $east_column] == 2 && [llength $west_column] == 2}] "spectrum memories in two columns of two"
set block_low 1e9
set block_high -1e9
set west_face -1e9
set east_face 1e9
foreach inst $spectra {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set block_low [expr {min($block_low, $y0)}]
  set block_high [expr {max($block_high, $y1)}]
  if {[lsearch $west_column $inst] >= 0} {
    set west_face [expr {max($west_face, $x1)}]
  } else {
    set east_face [expr {min($east_face, $x0)}]
  }
}
check [expr {$east_face - $west_face >= 15.0}] [format "spectrum channel %.2f um wide" [expr {$east_face - $west_face}]]
set block_offset [expr {($block_low + $block_high) / 2 - ($core_y0 + $core_y1) / 2}]
check [expr {abs($block_offset) <= 1.0}] [format "spectrum block %.2f um from mid-height" $block_offset]

set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  check [expr {$x0 >= $core_x0 - 1e-6 && $y0 >= $core_y0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y1 <= $core_y1 + 1e-6}] \
    "$name inside the core"
  lassign [$inst getLocation] x y
  check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs(($y - 0.012) / 0.048 - round(($y - 0.012) / 0.048)) > 0.01} {
      incr off_track
    }
  }
  check [expr {$off_track == 0}] "$name signal pins on M4 tracks ($off_track off)"
  foreach other $macros {
    lassign [box_microns [$other getBBox]] ox0 oy0 ox1 oy1
    if {$other ne $inst && $ox0 < $x1 - 1e-6 && $ox1 > $x0 + 1e-6 && $oy0 < $y1 - 1e-6 && $oy1 > $y0 + 1e-6} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

# KEEP-OUTS
# Every gap between a macro and the core edge or a facing macro is flush,
# at least the minimum channel wide, or covered by a placement blockage.
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_microns [$blockage getBBox]]
}
proc covered {gap} {
  global blockages
  lassign $gap gx0 gy0 gx1 gy1
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $gx0 + 0.01 && $by0 <= $gy0 + 0.01 && $bx1 >= $gx1 - 0.01 && $by1 >= $gy1 - 0.01} {
      return 1
    }
  }
  return 0
}
set boxes {}
foreach inst $macros {
  lappend boxes [box_microns [$inst getBBox]]
}
foreach inst $macros box $boxes {
  lassign $box x0 y0 x1 y1
  set west $core_x0
  set east $core_x1
  set south $core_y0
  set north $core_y1
  foreach other $boxes {
    if {$other eq $box} {
      continue
    }
    lassign $other ox0 oy0 ox1 oy1
    if {$oy0 < $y1 && $oy1 > $y0} {
      if {$ox1 <= $x0} { set west [expr {max($west, $ox1)}] }
      if {$ox0 >= $x1} { set east [expr {min($east, $ox0)}] }
    }
    if {$ox0 < $x1 && $ox1 > $x0} {
      if {$oy1 <= $y0} { set south [expr {max($south, $oy1)}] }
      if {$oy0 >= $y1} { set north [expr {min($north, $oy0)}] }
    }
  }
  foreach side {west east south north} \
          gap [list [list $west $y0 $x0 $y1] [list $x1 $y0 $east $y1] [list $x0 $south $x1 $y0] [list $x0 $y1 $x1 $north]] \
          width [list [expr {$x0 - $west}] [expr {$east - $x1}] [expr {$y0 - $south}] [expr {$north - $y1}]] {
    check [expr {$width < 0.05 || $width >= $min_channel || [covered $gap]}] \
      [format "%s %s channel %.2f um" [$inst getName] $side $width]
  }
}
set in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  foreach box $boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x1 > $mx0 - $macro_halo + 0.01 && $x0 < $mx1 + $macro_halo - 0.01 &&
        $y1 > $my0 - $macro_halo + 0.01 && $y0 < $my1 + $macro_halo - 0.01} {
      incr in_halo
    }
  }
}
check [expr {$in_halo == 0}] "no cell within $macro_halo um of a macro ($in_halo found)"

# PINS
set pin_order [read_pin_order flow/sre/pin_order.txt]
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list {*}[box_microns $box] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
set listed {}
foreach edge {west "east south" "east north"} {
  set previous -1e9
  set wrong_side 0
  set out_of_order 0
  set wrong_layer 0
  set misaligned 0
  set outside_group 0
  foreach name [dict get $pin_order $edge] {
    lappend listed $name
    set box [pin_box $name]
    if {$box eq ""} {
      check 0 "$name placed"
      continue
    }
    lassign $box x0 y0 x1 y1 layer
    set y [expr {($y0 + $y1) / 2}]
    if {$edge eq "west"} {
      if {![near $x0 $die_x0 0.001]} { incr wrong_side }
      set over 0
      foreach inst $captures {
        lassign [box_microns [$inst getBBox]] mx0 my0 mx1 my1
        if {$y >= $my0 && $y <= $my1} { set over 1 }
      }
      if {$layer ne [expr {$over ? "M6" : "M4"}]} { incr wrong_layer }
      # Port and hold buffers stand between a pin and its write pin once the
      # tree is built, up to five on each side of the input register.
      if {[string match s_data* $name]} {
        set iterm [feeds_write_pin $name $captures 16]
        if {$iterm eq ""} {
          incr misaligned
        } else {
          set write_box [$iterm getBBox]
          if {abs($y - [microns [expr {([$write_box yMin] + [$write_box yMax]) / 2}]]) > 0.04} { incr misaligned }
        }
      }
    } else {
      if {![near $x1 $die_x1 0.001]} { incr wrong_side }
      if {$layer ne "M4"} { incr wrong_layer }
      if {$edge eq "east south" && $y >= $block_low} { incr outside_group }
      if {$edge eq "east north" && $y <= $block_high} { incr outside_group }
    }
    if {$y <= $previous} { incr out_of_order }
    set previous $y
  }
  check [expr {$wrong_side == 0}] "$edge pins on their edge ($wrong_side off)"
  check [expr {$out_of_order == 0}] "$edge pins in the listed order ($out_of_order out of order)"
  check [expr {$wrong_layer == 0}] "$edge pins on their layer ($wrong_layer wrong)"
  if {$edge eq "west"} {
    check [expr {$misaligned == 0}] "sample pins level with the write pin that they feed ($misaligned not)"
  } else {
    check [expr {$outside_group == 0}] "$edge pins clear of the spectrum memories ($outside_group not)"
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
check [expr {[lsort $listed] eq [lsort $ports]}] "pin order file lists every port once"

# SCAN
set plain_flops [count_masters {DFF*}]
set scan_flops [count_masters {SDF*}]
check [expr {$plain_flops == 0 && $scan_flops > 0}] "every flop a scan flop ($scan_flops scan, $plain_flops plain)"

# A chain is followed from scan_in through buffers and inverters to the SI pin
# of its first flop, then from each QN to the next SI, until scan_out.
proc next_in_chain {net out_port visited} {
  set pending [list $net]
  set found {}
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set csr_flops {}
foreach cell [all_registers -clock csr_clk -edge_triggered -cells] {
  dict set csr_flops [sta::sta_to_db_inst $cell] 1
}
set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port "scan_out\[$chain\]"
  set net [$in_port getNet]
  set length 0
  set wrong_domain 0
  set last ""
  set complete 0
  while {$net ne "NULL"} {
    set found [next_in_chain $net $out_port $visited]
    if {$found eq "port"} {
      set complete 1
      break
    }
    if {[llength $found] != 1 || [dict exists $visited [lindex $found 0]]} {
      break
    }
    set last [lindex $found 0]
    dict set visited $last 1
    incr length
    if {[dict exists $csr_flops $last] != ($chain == 0)} {
      incr wrong_domain
    }
    set net [[$last findITerm QN] getNet]
  }
  lappend lengths $length
  check $complete "chain $chain runs from scan_in to scan_out through $length flops"
  check [expr {$wrong_domain == 0}] "chain $chain holds [expr {$chain == 0 ? "csr_clk" : "clk"}] flops only ($wrong_domain others)"
  check [expr {$last ne "" && ![string match $sync_first_stage [$last getName]]}] \
    "chain $chain does not end on a synchronizer's first stage"
}
check [expr {[dict size $visited] == $scan_flops}] "chains hold every scan flop once ([dict size $visited] of $scan_flops)"
set core_lengths [lrange $lengths 1 end]
check [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 2}] \
  "clk chains balanced ($core_lengths)"

# ROUTING LAYERS
check [expr {$signal_layers eq "M2-M7"}] "signal routing layers $signal_layers"
lassign [split $clock_layers -] clock_bottom clock_top
check [expr {$clock_bottom in {M2 M3 M4 M5 M6 M7} && $clock_top in {M2 M3 M4 M5 M6 M7}}] "clock routing layers $clock_layers"
set high_pins 0
foreach name $ports {
  lassign [pin_box $name] x0 y0 x1 y1 layer
  if {$layer ni {M2 M3 M4 M5 M6 M7}} { incr high_pins }
}
check [expr {$high_pins == 0}] "signal pins on M2 to M7 ($high_pins not)"

# SUPPLY
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq {M8 M9}}] "$supply pins on M8 and M9 ($layers)"
  set grid_ok [expr {![catch {check_power_grid -net $supply} message]}]
  check $grid_ok "$supply grid connected"
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VDD")} {
      incr open_supplies
    }
    if {$type eq "GROUND" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VSS")} {
      incr open_supplies
    }
  }
}
check [expr {$open_supplies == 0}] "every supply pin on VDD or VSS ($open_supplies not)"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
