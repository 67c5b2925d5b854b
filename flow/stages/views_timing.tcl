source flow/lib/openroad.tcl
source flow/lib/port_arcs.tcl
source flow/lib/model_limits.tcl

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
  set model $::env(MODEL_FILE)
  file mkdir [file dirname $model]

  # DESIGN RULE LIMITS
  # Taken before the SDC is read, whose 5 fF on each output belongs to the
  # top.
  set limits [port_limits $stage_dir/reports/views_${mode}_${corners}_limits.rpt]

  set stream [open $views_dir/${design}_$mode.sdc r]
  set sdc_text [read $stream]
  close $stream
  read_sdc_text [sdc_without_drivers $sdc_text]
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

  # SUPPLIES
  # The writer gives VDD and VSS as signal inputs, and OpenSTA takes a later
  # signal pin of the same name over a pg_pin, so they are replaced. The
  # corner's voltage is the kit Liberty's own, whose VDD map must agree with
  # its nominal voltage.
  regsub -all {\n\s*pin\("(?:VDD|VSS)"\)\s*\{[^\{\}]*\}} $text {} text
  if {[regexp {\n\s*pin\("(?:VDD|VSS)"\)} $text]} {
    error "a supply is left as a signal pin in the model written for $mode $corners"
  }
  set stream [open [lindex [kit_liberty $corners] 0] r]
  set kit_text [read $stream]
  close $stream
  if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $kit_text -> voltage]
      || ![regexp {\n\s*voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $kit_text -> kit_vdd]
      || $kit_vdd != $voltage} {
    error "the kit's $corners Liberty gives no single VDD voltage"
  }
  if {![regexp {\n\s*voltage_unit\s*:\s*"?1[vV]"?\s*;} $text]} {
    error "the model written for $mode $corners is not in volts"
  }
  set supplies "    pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }\n"
  append supplies "    pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"
  if {[regsub {\n(\s*nom_voltage\s*:[^\n]*)\n} $text "\n\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text] != 1
      || [regsub {\n(\s*area : [0-9.]+ ;)\n} $text "\n\\1\n$supplies\n" text] != 1} {
    error "no place for the supplies in the model written for $mode $corners"
  }

  # PIN LIMITS
  # In the model's own units. Every signal pin is related to the one supply
  # pair.
  if {![regexp {\n\s*time_unit\s*:\s*"([^"]+)"} $text -> time_unit]
      || ![regexp {\n\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text -> load_count load_unit]} {
    error "the model written for $mode $corners states no time or load unit"
  }
  set scales [dict create max_transition [liberty_unit_scale $time_unit] \
    max_capacitance [liberty_unit_scale $load_count$load_unit]]
  set lines {}
  set port ""
  set written {}
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s*bus\(} $line]} {
      set port ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set port $name
    } elseif {$port ne "" && [regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
      lappend lines "${indent}related_power_pin : VDD;" "${indent}related_ground_pin : VSS;"
      if {[dict exists $limits $port]} {
        lassign [dict get $limits $port] attribute value
        lappend lines [format "%s%s : %.4f;" $indent $attribute [expr {$value / [dict get $scales $attribute]}]]
        lappend written $port
      }
      set port ""
    }
  }
  if {[llength $written] != [dict size $limits]} {
    error "[expr {[dict size $limits] - [llength $written]}] port limits found no pin in the model for $mode $corners"
  }
  set text [join $lines "\n"]
  puts "$mode $corners: VDD $voltage V, limits on [llength $written] ports in $time_unit and $load_count$load_unit"
  set stream [open $model.tmp w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $model.tmp $model
} else {
  error "VIEW is sdc or model, not $view"
}
