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

# PICTURE AND CELLS BY UNIT
exec env DB=$stage_dir/6_final.odb PICTURE=$stage_dir/reports/layout.png \
  UNIT_TABLE=$stage_dir/reports/6_final_units.txt \
  openroad -python -exit flow/lib/picture.py >@ stdout 2>@ stderr

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $stage_dir/6_final.spef
}
report_clock_tree 6_final_tree
report_stage 6_final
report_routed_length 6_final
