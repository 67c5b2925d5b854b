source scripts/top_trial/top_common.tcl

# LIBRARIES
# The memories are inside the block's abstract, so the kit's macro views are
# left out. Every message that the block's LEF raises is kept for the report.
set macro_masters {}
foreach file [kit_lef] {
  read_lef $file
}
tee -file $reports/lef_read.log [list read_lef $views_dir/sre.lef]
set stream [open $reports/lef_read.log r]
set lef_messages [regexp -all -line -inline {^.*(WARNING|ERROR).*$} [read $stream]]
close $stream
puts "TOP LEF messages on loading sre.lef: [llength $lef_messages]"
foreach message $lef_messages {
  puts "TOP LEF $message"
}
set master [[ord::get_db] findMaster sre]
fail_if {$master eq "NULL"} "sre.lef holds no macro sre"
fail_if {[$master getType] ne "BLOCK"} "sre is a [$master getType], not a BLOCK"

read_top_liberty
read_verilog $top_dir/sre_top.v
link_design sre_top
set block_as_model 1
read_sdc scripts/top_trial/sre_top.sdc
set block [ord::get_db_block]
set sre [$block findInst u_sre]

# FLOORPLAN
# The block stands in the middle with room on every side. Its corner lies on
# a multiple of 8.64 um, which is common to the rows and to the M4 and M6
# tracks, so every block pin lands on a track of its layer.
set margin_x 34.56
set margin_y 17.28
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

place_macro -macro_name u_sre -location [list $margin_x $margin_y] -orientation R0
$sre setPlacementStatus FIRM
set origin [$sre getOrigin]
set block_x0 [microns [lindex $origin 0]]
set block_y0 [microns [lindex $origin 1]]
set block_x1 [expr {$block_x0 + $block_width}]
puts [format "TOP die %.3f x %.3f um, sre at %.3f %.3f (asked %.3f %.3f)" \
  $die_width $die_height $block_x0 $block_y0 $margin_x $margin_y]

# OPEN EDGES OF THE ABSTRACT
# The top must not route over the block, but the abstract's obstructions
# may stop short of its outline. Every strip that they leave open is
# reported and blocked in the top on its layer.
set open_strips 0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width_dbu [$master getWidth]
set height_dbu [$master getHeight]
set covered [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $covered $layer]} {
    lassign [dict get $covered $layer] x0 y0 x1 y1
    set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set covered $layer $extent
}
set origin_x [lindex [$sre getOrigin] 0]
set origin_y [lindex [$sre getOrigin] 1]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {![dict exists $covered $layer]} {
    set strips [list whole [list 0 0 $width_dbu $height_dbu]]
  } else {
    lassign [dict get $covered $layer] x0 y0 x1 y1
    set strips [list south [list 0 0 $width_dbu $y0] north [list 0 $y1 $width_dbu $height_dbu] \
      west [list 0 0 $x0 $height_dbu] east [list $x1 0 $width_dbu $height_dbu]]
  }
  foreach {side strip} $strips {
    lassign $strip x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    puts [format "TOP LEF %s obstruction leaves the %s strip open, %.3f x %.3f um" $layer $side \
      [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    odb::dbObstruction_create $block $tech_layer [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
      [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]
    incr open_strips
  }
}
puts "TOP LEF open strips in the abstract's obstructions: $open_strips, blocked in the top"

# BLOCK PINS ON TRACK
set off_track {}
set pin_layers [dict create]
foreach pin [block_signal_pins $sre] {
  lassign $pin iterm mterm box layer
  dict incr pin_layers [$layer getName]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridY]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
    lappend off_track [$mterm getName]
  }
}
puts "TOP block pins by layer: $pin_layers; off track: [llength $off_track] [lrange $off_track 0 4]"
fail_if {[llength $off_track] > 0} "[llength $off_track] block pins lie off their layer's tracks"

# ROWS AND TAPS
set halo 2.0
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
  -halo_width_x $halo -halo_width_y $halo

# POWER
# Rails only, on M1 and M2 along the rows, so that the cells get their
# supply pins joined. The block's M9 pins are joined to the nets in the
# netlist but not by metal.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_connect -grid rails -layers {M1 M2}
pdngen

# TOP PORTS
# Each top port stands on the die edge level with the block pin that it
# feeds, the seeds with the first register of their chain.
set port_targets {clk clk csr_clk csr_clk reset rst_n csr_reset csr_rst_n \
  scan_en scan_en core_seed {s_data[127]} csr_seed csr_req}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend port_targets "scan_in\[$bit\]" "scan_in\[$bit\]" "scan_out\[$bit\]" "scan_out\[$bit\]"
}
foreach {port pin} $port_targets {
  set box [[$sre findITerm $pin] getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {[microns [$box xMin]] < $block_x0 + 1 ? 0 : $die_width}]
  place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size {0.5 0.024} -force_to_die_boundary
}

# PORT REGISTERS
# Each register starts level with its block pin, just outside the rows'
# halo, and detailed placement makes them legal.
set flop_width 1.08
set registers 0
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_sre" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $sre} {
        set pin $other
      }
    }
    # A launch register's output also feeds the next one in its chain, so
    # the block pin on its own output wins over the one on its input.
    if {$pin ne "" && [$iterm isOutputSignal]} {
      break
    }
  }
  fail_if {$pin eq ""} "[$inst getName] reaches no block pin"
  set box [$pin getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[microns [$box xMin]] < $block_x0 + 1} {
    set x [expr {$block_x0 - $halo - $flop_width - 0.54}]
  } else {
    set x [expr {$block_x1 + $halo + 0.54}]
  }
  place_inst -name [$inst getName] -location [list $x $y] -status PLACED
  incr registers
}
puts "TOP $registers port registers placed by their pins"
detailed_placement
check_placement -verbose

# PARASITICS
set_top_layers
estimate_parasitics -placement

# REPAIR
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_R}]
repair_design

# CLOCK TREE
# The builder counts the block's clock pins with the insertion delay that
# its models state, so the port registers are clocked that much later.
set flavour [lindex $vt_flavours 0]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$flavour \
  -buf_list [list BUFx4_ASAP7_75t_$flavour BUFx8_ASAP7_75t_$flavour BUFx12_ASAP7_75t_$flavour] \
  -sink_clustering_enable \
  -dont_use_dummy_load
repair_clock_nets
set clock_tree_built 1
read_sdc scripts/top_trial/sre_top.sdc
detailed_placement
estimate_parasitics -placement
tee -file $reports/clock_tree.rpt {report_clock_skew -setup -include_internal_latency -digits 1}
tee -append -file $reports/clock_tree.rpt {report_clock_skew -hold -include_internal_latency -digits 1}
tee -append -file $reports/clock_tree.rpt {report_clock_latency -include_internal_latency -digits 1}

# HOLD AFTER THE CLOCK TREE
report_worst "after clock tree"
tee -file $reports/before_hold_repair.rpt {report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1}

set cells_before [llength [$block getInsts]]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 5 -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "TOP hold repair at placement added $hold_buffers cells"
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
global_connect

write_db $top_dir/sre_top_placed.odb
