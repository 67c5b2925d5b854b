source flow/lib/openroad.tcl

set views_dir $::env(VIEWS_DIR)
read_kit {SS} $::env(VIEWS_DB)

# ABSTRACT
# Every layer that the block uses is obstructed across the block, the
# memories and the M5 to M7 straps included, so a top routes to the edge pins
# and never over the block, whose parasitics were extracted alone. The M8 and
# M9 straps become the VDD and VSS pins.
#
# The writer also obstructs the threshold implant layers. A top needs none of
# them, because its placer keeps cells off the block by the outline and its
# router reads only metal and cut layers, so they are taken out.
#
# The writer's obstructions stop 1.057 um short of the south and north
# edges, where a top router ran clock wires inside the outline, so each one
# is drawn over the whole outline. The clock pins are marked as clocks, and
# the block may be mirrored about the x axis (MX).
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef.raw
set tech [ord::get_db_tech]
set die [[ord::get_db_block] getDieArea]
set units [$tech getDbUnitsPerMicron]
set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $units}] \
  [expr {double([$die yMin]) / $units}] [expr {double([$die xMax]) / $units}] \
  [expr {double([$die yMax]) / $units}]]
set stream [open $views_dir/$design.lef.raw r]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set obstruction 0
set keep 1
set dropped {}
set pin ""
foreach line $lines {
  regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
    set keep 1
  } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    set keep [expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}}]
    if {!$keep} {
      lappend dropped $layer_name
    } else {
      lappend kept $line "     $outline"
      continue
    }
  } elseif {$obstruction && [regexp {^\s*RECT\s} $line]} {
    continue
  } elseif {$pin in {clk csr_clk} && [regexp {^\s*USE SIGNAL ;} $line]} {
    regsub {SIGNAL} $line CLOCK line
  } elseif {[regexp {^(\s*)SIZE .* ;} $line -> indent]} {
    lappend kept $line "${indent}SYMMETRY X ;"
    continue
  }
  if {$keep} {
    lappend kept $line
  }
}
puts "obstructions left out on [lsort -unique $dropped]"
set stream [open $views_dir/$design.lef.tmp w]
puts -nonewline $stream [join $kept "\n"]
close $stream
file delete $views_dir/$design.lef.raw
file rename -force $views_dir/$design.lef.tmp $views_dir/$design.lef

# NETLIST
write_verilog -remove_cells [list FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_*] $views_dir/$design.v.tmp
file rename -force $views_dir/$design.v.tmp $views_dir/$design.v
