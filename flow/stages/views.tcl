source flow/lib/openroad.tcl

set views_dir $::env(VIEWS_DIR)
read_kit {SS} $::env(VIEWS_DB)

# ABSTRACT
# Every layer that the block uses is obstructed across the block, the
# memories and the M5 to M7 straps included, so a top routes to the edge pins
# and never over the block, whose parasitics were extracted alone. The M8 and
# M9 straps become the VDD and VSS pins.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef.tmp
file rename -force $views_dir/$design.lef.tmp $views_dir/$design.lef

# NETLIST
write_verilog -remove_cells [list FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_*] $views_dir/$design.v.tmp
file rename -force $views_dir/$design.v.tmp $views_dir/$design.v
