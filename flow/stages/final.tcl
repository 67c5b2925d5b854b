source flow/lib/openroad.tcl
source flow/lib/query.tcl

read_kit {SS FF} $stage_dir/5_2_eco.odb
set_parasitic_layers
set ::clock_tree_built 1
read_flow_constraints

# FILL
# Every gap in every row gets a filler. The placer fills beside each cell
# with a filler of the same flavour, so every flavour's fillers are given.
# Fillers carry no metal above the rails, so the routing stays clean. Decaps
# are left out, because after routing they can break spacing to the wires.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog -remove_cells [list FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_*] $stage_dir/6_final.v

# GDS
# The kit's cells are kept as instances. Its macros ship no GDS, so they stay
# empty cells with their names.
exec env DB=$stage_dir/6_final.odb WIRE_SHAPES=$stage_dir/6_final_wires.txt \
  openroad -python -exit flow/lib/wire_shapes.py >@ stdout 2>@ stderr
exec klayout -zz -r flow/lib/stream.py \
  -rd wire_shapes=$stage_dir/6_final_wires.txt \
  -rd design=$design \
  -rd technology=$platform_dir/KLayout/asap7.lyt \
  -rd def_file=$stage_dir/6_final.def \
  -rd gds_file=$stage_dir/6_final.gds \
  -rd lef_files=[join [kit_lef]] \
  -rd cell_gds_files=[join [kit_gds]] \
  -rd allow_empty=^fakeram >@ stdout 2>@ stderr

# PICTURE
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}
exec klayout -zz -r flow/lib/picture.py \
  -rd design=$design \
  -rd gds_file=$stage_dir/6_final.gds \
  -rd macro_boxes=[join $macro_boxes {;}] \
  -rd picture=$stage_dir/reports/layout.png \
  -rd height=600 >@ stdout 2>@ stderr

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $stage_dir/6_final.spef
}
report_clock_tree 6_final_tree
report_stage 6_final
report_routed_length 6_final
