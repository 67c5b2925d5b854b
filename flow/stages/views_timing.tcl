source flow/lib/openroad.tcl
source flow/lib/port_arcs.tcl

# Views sessions run side by side.
set_thread_count 2

set view $::env(VIEW)
set mode $::env(MODE)
set corners $::env(CORNERS)
set views_dir $::env(VIEWS_DIR)

# LIBRARIES
set kit_copies $stage_dir/views_kit
suppress_message STA 1212
read_db $::env(VIEWS_DB)
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [kit_liberty $corner] [kit_macro_liberty]] {
    read_liberty -corner $corner [liberty_for_timing $file $kit_copies]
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

  # write_sdc gives the memories' derates in a different order from run to
  # run, and some twice, so each run of them is sorted and kept once.
  set stream [open $views_dir/${design}_$mode.sdc.tmp r]
  set lines [split [read $stream] "\n"]
  close $stream
  set sorted {}
  set derates {}
  foreach line [concat $lines [list ""]] {
    if {[string match "set_timing_derate *" $line]} {
      lappend derates $line
      continue
    }
    if {[llength $derates] > 0} {
      lappend sorted {*}[lsort -unique $derates]
      set derates {}
    }
    lappend sorted $line
  }
  set stream [open $views_dir/${design}_$mode.sdc.tmp w]
  puts -nonewline $stream [join [lrange $sorted 0 end-1] "\n"]
  close $stream
  file rename -force $views_dir/${design}_$mode.sdc.tmp $views_dir/${design}_$mode.sdc
  foreach clock {clk csr_clk} {
    foreach corner $corners {
      puts [format "mean arrival %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
} elseif {$view eq "model"} {

  # NOMINAL TIMING MODEL
  # Only one corner may be loaded. With several, the model writer gave the
  # fast view the slow corner's clock-to-output, which hides hold misses at
  # the top. The delivered SDC is read without its set_driving_cell lines,
  # because the writer counts the clock port's driving cell into every arc
  # (35 ps on the slow clk tree here). The writer leaves out the SDC's
  # derates and uncertainty, so its arcs are moved onto flat timing later.
  if {[llength $corners] != 1} {
    error "a timing model is written with one corner loaded, not $corners"
  }
  set stream [open $views_dir/${design}_$mode.sdc r]
  set sdc_text [read $stream]
  close $stream
  read_sdc_text [sdc_without_drivers $sdc_text]
  set model $::env(MODEL_FILE)
  file mkdir [file dirname $model]
  write_timing_model -library_name ${design}_${mode}_$corners -cell_name $design $model.tmp

  # The writer gives the cells' area without the closing semicolon, which
  # stricter Liberty readers refuse, so the outline's area is written.
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
  set stream [open $model.tmp r]
  set text [read $stream]
  close $stream
  if {[regsub {\n(\s*)area : [0-9.]+ *;? *\n} $text "\n\\1area : $die_area ;\n" text] != 1} {
    error "no cell area found in the model written for $mode $corners"
  }
  set stream [open $model.tmp w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $model.tmp $model
} else {
  error "VIEW is sdc or model, not $view"
}
