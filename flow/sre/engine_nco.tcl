# ENGINE NCO
# Each engine's frequency, phase and cosine index registers take the shared
# frequency word from the controller in the north, and only six index bits
# reach the engine's rotation. Placed freely, all four NCOs gathered beside the
# controller, up to 180 um from their engines, and their registers were clocked
# 42 ps after the mean at the far end of the engine's gated branch (run R8).
# The first placement finds each engine by its cosine and sine digit
# registers. The NCO registers are then fixed beside them, the design is
# placed again around them, and they are freed for legalization.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set nco_registers {}
for {set engine 0} {$engine < 4} {incr engine} {
  set digits {}
  set nco {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_engine\[(\d+)\]\.u_engine\.(\w+)\[} $name -> index register] || $index != $engine} {
      continue
    }
    if {[string match *_digit $register]} {
      lappend digits $inst
    } elseif {$register in {frequency phase cosine_index}} {
      lappend nco $inst
    }
  }
  if {[llength $digits] == 0 || [llength $nco] == 0} {
    error "engine $engine: [llength $digits] digit and [llength $nco] NCO registers"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $digits {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $digits]}]
  set center_y [expr {$sum_y / [llength $digits]}]

  # The registers are fixed in rows around the digits
  set columns 8
  set width [expr {[[[lindex $nco 0] getMaster] getWidth] + $site_width}]
  set rows [expr {([llength $nco] + $columns - 1) / $columns}]
  set left [expr {$center_x - $columns * $width / 2}]
  set bottom [expr {$center_y - $rows * $row_height / 2}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nco] {
    set x [expr {$left + ($index % $columns) * $width}]
    set y [expr {$bottom + ($index / $columns) * $row_height}]
    $inst setLocation [expr {$x - $x % $site_width}] [expr {$y - $y % $row_height}]
    $inst setPlacementStatus FIRM
    lappend nco_registers $inst
    incr index
  }
  puts [format "NCO engine %d: %d registers fixed at (%.1f, %.1f) beside %d digit registers" \
    $engine [llength $nco] [microns $center_x] [microns $center_y] [llength $digits]]
}

global_placement -timing_driven -routability_driven -density $place_density
foreach inst $nco_registers {
  $inst setPlacementStatus PLACED
}
