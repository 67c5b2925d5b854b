source flow/lib/openroad.tcl
source flow/lib/query.tcl
source flow/lib/clock_leaves.tcl

read_kit SS $stage_dir/3_1_gplace.odb
set_parasitic_layers
read_flow_constraints
set_dont_use $repair_dont_use
estimate_parasitics -placement
report_stage 3_2_before_repair

# REGISTERS AMONG THEIR LOADS
# A register named in centroid_registers drives loads spread over much of the
# core, and the timing-driven placer left it at one end of them, near the
# logic that feeds it. It is moved to the centroid of its loads, through any
# buffers and inverters, before its fan-out is buffered.
if {[info exists centroid_registers]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set moved 0
    foreach pattern $centroid_registers {
      if {[string match $pattern $name]} {
        set moved 1
      }
    }
    if {!$moved} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend loads {*}[net_loads [$iterm getNet]]
      }
    }
    if {[llength $loads] == 0} {
      error "$name has no loads"
    }
    lassign [sink_centroid $loads] x y
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    puts [format "PLACE %s moved from (%.1f, %.1f) to the centroid of %d loads at (%.1f, %.1f) um" $name \
      [microns $old_x] [microns $old_y] [llength $loads] [microns $x] [microns $y]]
  }
}

# REPAIR
repair_design
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_[lindex $vt_flavours 0]/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_[lindex $vt_flavours 0]/H]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
