# DESIGN
# The speed grade (constraints/sre_grade.tcl, from make's GRADE) names the
# build folder; every setting made for a grade other than sre is made in the
# grade's section at the end of this file, and the leakage ECO's swaps in
# flow/sre/leak.tcl.
source constraints/sre_grade.tcl
set design sre
set build_dir build/$sre_grade
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 8

# LIBRARIES
# The first flavour gives the flops, ties and clock buffers. SLVT is left to
# timing repair and RVT to the leakage ECO.
set vt_flavours {L SL R}
set macro_masters {fakeram_256x128 fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set site asap7sc7p5t

# SYNTHESIS
# Scan flops and clock gates are left for the scan swap and the RTL's own
# gates. DFFHQx4, which has no scan twin, is barred at flop mapping only,
# because ABC fails when it is named.
set synth_dont_use [concat $dont_use_cells {SDF* ICG*}]
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# FLOORPLAN
# The core is fixed from the routed cell area of the first full pass
# (8,759 um2 of cells and 4,213 um2 of macros) at the target utilization, 2:1
# with the long edges west and east.
set target_utilization 0.54
set core_width 109.620
set core_height 219.240
set die_margin 1.08
set macro_halo 2.0
set min_channel 14.0
set spectrum_channel 16.2
set tap_distance 25

# PLACEMENT
# Repair keeps RVT out, so that flops and buffers stay LVT and the leakage
# ECO starts from a known mix. Setup is repaired with 25 ps to spare, since
# global routing read about 27 ps worse than the placement estimate.
set place_density 0.62
set repair_dont_use [concat $dont_use_cells {*_ASAP7_75t_R}]
set setup_margin_ps 25

# SCAN
set scan_chains 16
set scan_strip_height 3.0
set sync_first_stage {*first_stage*}

# CLOCK TREE
# Hold is repaired 15 ps past the 8 ps uncertainty, because the placement
# estimate runs short of routed wire and the macros' typical view carries only
# its derate. Hold repair may use the kit's delay cells, which the bar on
# *xp* cells would otherwise keep out. With BUFx2 alone it took 7,494
# buffers after the tree, with the delay cells 3,311.
set hold_margin_ps 15
set hold_cells "*/HB*xp67_ASAP7_75t_[lindex $vt_flavours 0]"
# Hung one level above the leaves, the memories were clocked 367 to 395 ps at
# SS against the registers' mean of 338, and hold took 3,284 buffers. Two
# levels up gave 337 to 368 ps against 341, and 2,762 buffers. The spectrum
# memories hang a level higher still, because their inputs come from the power
# units' gated branch, clocked about 15 ps early at FF, and their reads have
# over 400 ps to spare (run R8: hold +5.0 ps at FF into u_spectrum_2).
set macro_clock_levels {fakeram_256x128 2 fakeram7_256x32 3}

# SCAN CHAIN ENDS
set chain_end_limit_ps 10
set chain_end_window 40

# ROUTING
# At the platform's flat 0.25, the global route of the placed design used
# 28% of M2, 30% of M3 and under 10% of M4 to M7. M2 and M3 carry the pins,
# so they are reserved more, which moves long wires up and leaves the
# detailed router room at the pins.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_setup_margin_ps 10
set route_entry_wns_ps 30

# 1.25 GHZ GRADE
# The grade runs beside the 1.125 GHz grade, so it takes 6 threads and the
# two stay within the 15 cores.
if {$sre_grade eq "sre_1g25"} {
  set threads 6
}
