source flow/lib/openroad.tcl

set view $::env(VIEW)
set mode $::env(MODE)
set corners $::env(CORNERS)
set views_dir $::env(VIEWS_DIR)

# LIBRARIES
# The kit's clock gates pass CLK to GCLK only "when" ENA or SE is 1, and
# OpenSTA passes no edge at all once either is held at 1. In shift mode every
# register behind a gate would go untimed, so the sequential libraries are
# read from copies without that condition on the clock arc, as sign-off reads
# them.
set kit_copies $stage_dir/views_kit
file mkdir $kit_copies
suppress_message STA 1212
read_db $::env(VIEWS_DB)
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [kit_liberty $corner] [kit_macro_liberty]] {
    if {[string match *_SEQ_* $file]} {
      set stream [open $file r]
      set text [read $stream]
      close $stream
      set gates [regsub -all {(timing_type : combinational_(?:rise|fall);\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
      if {$gates == 0} {
        error "$file: no clock gate arc with the ENA or SE condition"
      }
      set copy $kit_copies/[file tail $file]
      set stream [open $copy.[pid] w]
      puts -nonewline $stream $text
      close $stream
      file rename -force $copy.[pid] $copy
      set file $copy
    }
    read_liberty -corner $corner $file
  }
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# CONSTRAINTS
# The project's SDC places each port budget on the register nearest the mean
# clock arrival at the loaded corners. write_sdc names that register, so the
# written file reads without the sign-off helper.
if {$view eq "sdc"} {
  set ::clock_tree_built 1
  source constraints/${design}_$mode.sdc
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc.tmp
  file rename -force $views_dir/${design}_$mode.sdc.tmp $views_dir/${design}_$mode.sdc
  foreach clock {clk csr_clk} {
    foreach corner $corners {
      puts [format "mean arrival %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
} elseif {$view eq "model"} {

  # TIMING MODEL
  # Only one corner may be loaded. With several, the model writer gave the
  # fast view the slow corner's clock-to-output, which hides hold misses at
  # the top. The delivered SDC is read without its set_driving_cell lines,
  # because the writer counts the clock port's driving cell into every arc
  # (35 ps on the slow clk tree here), and a top would then read hold better
  # than flat timing gives.
  if {[llength $corners] != 1} {
    error "a timing model is written with one corner loaded, not $corners"
  }
  set name ${design}_${mode}_$corners
  set model_sdc $stage_dir/reports/views_$name.sdc
  set input [open $views_dir/${design}_$mode.sdc r]
  set output [open $model_sdc w]
  while {[gets $input line] >= 0} {
    if {![string match set_driving_cell* $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  read_sdc $model_sdc
  write_timing_model -library_name $name -cell_name $design $views_dir/$name.lib.tmp
  file rename -force $views_dir/$name.lib.tmp $views_dir/$name.lib
} else {
  error "VIEW is sdc or model, not $view"
}
