source flow/lib/query.tcl

set block [ord::get_db_block]

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# place_macro puts the macro's pins on track, which can move it up to a track
# past the core edge; it is then moved back by the M4 pitch until it is inside.
proc place_inside {inst orientation x y} {
  global core_x0 core_y0 core_x1 core_y1
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
    set box [$inst getBBox]
    if {[microns [$box yMax]] > $core_y1 + 1e-6} {
      set y [expr {$y - 0.048}]
    } elseif {[microns [$box yMin]] < $core_y0 - 1e-6} {
      set y [expr {$y + 0.048}]
    } elseif {[microns [$box xMax]] > $core_x1 + 1e-6} {
      set x [expr {$x - 0.048}]
    } elseif {[microns [$box xMin]] < $core_x0 - 1e-6} {
      set x [expr {$x + 0.048}]
    } else {
      return
    }
  }
  error "[$inst getName] cannot be placed inside the core"
}

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set row_height 0.27
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# CAPTURE MEMORIES
# Both stand against the west core edge with their pins facing east. The read
# pins lie on the lower 37 um of the macro in R0, so R180 in the south and MY
# in the north bring both read sides to the middle of the die.
set captures [macros_of fakeram_256x128]
set capture_x [named $captures *capture_x*]
set capture_y [named $captures *capture_y*]
set capture_height [microns [[$capture_x getMaster] getHeight]]
place_inside $capture_x R180 $core_x0 $core_y0
place_inside $capture_y MY $core_x0 [expr {$core_y1 - $capture_height}]

# SPECTRUM MEMORIES
# Two columns against the east edge at mid-height, pins facing a shared
# channel: the west column mirrored, the east column in R0 flush with the core.
# The two memories of a column stand 1.08 um apart. Abutted, the lowest pin
# of the northern one lay 48 nm from the southern one's obstruction on M4,
# under the spacing rule, and no route to it was clean.
set spectra [macros_of fakeram7_256x32]
set spectrum_width [microns [[[lindex $spectra 0] getMaster] getWidth]]
set spectrum_height [microns [[[lindex $spectra 0] getMaster] getHeight]]
set spectrum_gap 1.08
set middle [expr {($core_y0 + $core_y1) / 2}]
set east_column [expr {$core_x1 - $spectrum_width}]
set west_column [expr {$east_column - $spectrum_channel - $spectrum_width}]
foreach inst $spectra column {west west east east} level {south north south north} {
  set x [expr {$column eq "west" ? $west_column : $east_column}]
  set y [expr {$level eq "south" ? $middle - $spectrum_gap / 2 - $spectrum_height : $middle + $spectrum_gap / 2}]
  place_inside $inst [expr {$column eq "west" ? "MY" : "R0"}] $x $y
}

foreach inst [concat $captures $spectra] {
  $inst setPlacementStatus FIRM
}

# NARROW CHANNELS
# A gap under the minimum channel beside a macro, towards the core edge or a
# facing macro, is blocked, because its short rows would get no tap cells.
# A gap under a row high holds no cell anyway.
set macro_boxes {}
foreach inst [concat $captures $spectra] {
  set box [$inst getBBox]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set west $core_x0
  set east $core_x1
  set south $core_y0
  set north $core_y1
  foreach other $macro_boxes {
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
  foreach gap [list [list $west $y0 $x0 $y1] [list $x1 $y0 $east $y1] \
                    [list $x0 $south $x1 $y0] [list $x0 $y1 $x1 $north]] \
          across {x x y y} {
    lassign $gap gx0 gy0 gx1 gy1
    set width [expr {$across eq "x" ? $gx1 - $gx0 : $gy1 - $gy0}]
    if {$width >= $row_height && $width < $min_channel} {
      puts [format "FLOORPLAN blocked %.2f um gap at %.2f %.2f %.2f %.2f" $width $gx0 $gy0 $gx1 $gy1]
      create_blockage -region $gap
    }
  }
}

# ROWS AND TAPS
# Rows stop a halo short of each macro. Taps every 25 um in each row keep
# every cell well within the kit's 30 um of a tap.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# WEST PINS
# A sample pin over a capture memory is level with the write pin that it
# feeds, found by following its net through the input register. The other
# west pins are spread over the free edge between the two memories.
# Pins are snapped to their layer's tracks here, and PPL reports each move.
suppress_message PPL 70
set pin_order [read_pin_order flow/sre/pin_order.txt]
set west_pins [dict get $pin_order west]
set anchors [dict create]
foreach port $west_pins {
  set iterm [feeds_write_pin $port $captures]
  if {$iterm ne ""} {
    set box [$iterm getBBox]
    dict set anchors $port [snap [microns [expr {([$box yMin] + [$box yMax]) / 2}]] 0.016 0.064]
  }
}
puts "FLOORPLAN [dict size $anchors] of [llength $west_pins] west pins level with a write pin"

proc over_capture {y} {
  global captures
  foreach inst $captures {
    set box [$inst getBBox]
    if {$y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} {
      return 1
    }
  }
  return 0
}

set capture_tops {}
set capture_bottoms {}
foreach inst $captures {
  lappend capture_tops [microns [[$inst getBBox] yMax]]
  lappend capture_bottoms [microns [[$inst getBBox] yMin]]
}

set west_y [dict create]
set index 0
while {$index < [llength $west_pins]} {
  set port [lindex $west_pins $index]
  if {[dict exists $anchors $port]} {
    dict set west_y $port [dict get $anchors $port]
    incr index
    continue
  }
  set run_end $index
  while {$run_end < [llength $west_pins] && ![dict exists $anchors [lindex $west_pins $run_end]]} {
    incr run_end
  }
  set low $core_y0
  set high $core_y1
  if {$index > 0} {
    set low [dict get $west_y [lindex $west_pins [expr {$index - 1}]]]
  }
  if {$run_end < [llength $west_pins]} {
    set high [dict get $anchors [lindex $west_pins $run_end]]
  }
  foreach top $capture_tops {
    if {$top > $low && $top < $high} { set low $top }
  }
  foreach bottom $capture_bottoms {
    if {$bottom > $low && $bottom < $high} { set high $bottom }
  }
  set count [expr {$run_end - $index}]
  set pitch [expr {min(0.48, ($high - $low) / ($count + 1))}]
  set start [expr {($low + $high) / 2 - $pitch * ($count - 1) / 2}]
  for {set k 0} {$k < $count} {incr k} {
    dict set west_y [lindex $west_pins [expr {$index + $k}]] [snap [expr {$start + $k * $pitch}] 0.012 0.048]
  }
  set index $run_end
}

foreach port $west_pins {
  set y [dict get $west_y $port]
  if {[over_capture $y]} {
    place_pin -pin_name $port -layer M6 -location [list 0 $y] -pin_size {0.5 0.032} -force_to_die_boundary
  } else {
    place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size {0.5 0.024} -force_to_die_boundary
  }
}

# EAST PINS
# The register port, clocks, resets and scan sit in two groups on M4, just
# south and just north of the spectrum memories.
set spectrum_south [expr {$middle - $spectrum_gap / 2 - $spectrum_height}]
set spectrum_north [expr {$middle + $spectrum_gap / 2 + $spectrum_height}]
set east_pitch 0.48
set south_pins [dict get $pin_order "east south"]
set north_pins [dict get $pin_order "east north"]
set y [expr {$spectrum_south - 2.0 - $east_pitch * [llength $south_pins]}]
foreach port $south_pins {
  place_pin -pin_name $port -layer M4 -location [list $die_width [snap $y 0.012 0.048]] \
    -pin_size {0.5 0.024} -force_to_die_boundary
  set y [expr {$y + $east_pitch}]
}
set y [expr {$spectrum_north + 2.0}]
foreach port $north_pins {
  place_pin -pin_name $port -layer M4 -location [list $die_width [snap $y 0.012 0.048]] \
    -pin_size {0.5 0.024} -force_to_die_boundary
  set y [expr {$y + $east_pitch}]
}

# Every port must be in the order file, and nothing else.
set listed [lsort [concat $west_pins $south_pins $north_pins]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {$listed ne [lsort $ports]} {
  error "flow/sre/pin_order.txt and the netlist's ports differ"
}
