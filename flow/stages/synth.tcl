yosys -import
source flow/sre/setup.tcl
source flow/lib/kit.tcl

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports $out/abc

# KIT CELLS
set map_libs [kit_liberty SS [lindex $vt_flavours 0]]
foreach file [concat [kit_liberty SS] [kit_macro_liberty]] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# ELABORATION
set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $design {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# The platform's adder map is left out, because chains of FAx1 and HAxp5 are
# too slow for the 8x8 products at this period. ABC maps the logic once,
# after the flops.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# REGISTER NAMES
# Flops are named after the register bit they hold, which equivalence and the
# scan chains rely on.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $map_libs 0] {*}$dont_use_args -dont_use DFFHQx4_ASAP7*
opt
setundef -zero

# LOGIC MAPPING
set constraints [open $out/abc/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
# ABC is given one merged library, because the installed ABC keeps only the
# last of several. The inverters and buffers were then lost, the mapping was
# wrong, and the sizing commands crashed.
set merged_lib $out/abc/merged_SS_[lindex $vt_flavours 0].lib
exec python3 flow/lib/merge_liberty.py $merged_lib {*}$map_libs >@ stdout
# ORFS's area script is the one that maps for delay (map -B 0.9 with sizing).
# Its speed script (&nf) recovers area on every path up to the depth of the
# worst one, which left the accumulate loops as ripple-carry chains and the
# netlist 190 ps slower before placement. A delay target (-D) reaches
# neither script.
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $merged_lib {*}$dont_use_args \
  -constr $out/abc/abc.constr

# CLEAN-UP
splitnets
opt_clean -purge
set flavour [lindex $vt_flavours 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flavour H -locell TIELOx1_ASAP7_75t_$flavour L
insbuf -buf BUFx2_ASAP7_75t_$flavour A Y

# REPORTS
tee -o $reports/synth_check.txt check -mapped -assert
set stat_args {}
foreach file [concat [kit_liberty SS] [kit_macro_liberty]] {
  lappend stat_args -liberty $file
}
tee -o $reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
