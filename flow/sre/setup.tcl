# DESIGN
set design sre
set build_dir build/sre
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
set target_utilization 0.54
set area_growth 1.16
set aspect_ratio 2.0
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

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
