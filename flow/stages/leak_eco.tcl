source flow/lib/openroad.tcl
source flow/lib/query.tcl
source flow/sre/leak.tcl

if {[info exists ::env(LEAK_THREADS)]} {
  set leak_threads $::env(LEAK_THREADS)
}
set_thread_count $leak_threads
set leak_dir build/${sre_grade}_leak
if {[info exists ::env(LEAK_DIR)]} {
  set leak_dir $::env(LEAK_DIR)
}
file mkdir $leak_dir/reports
set step $::env(STEP)
if {$step ni {shift_window func_swaps shift_check func_check}} {
  error "STEP $step is none of shift_window, func_swaps, shift_check, func_check"
}
regexp {^(func|shift)_} $step -> mode
set report $leak_dir/reports/7_leak_$step.rpt
close [open $report w]
set started [clock seconds]

# REPORTS
proc note {line} {
  puts "LEAK $::step: $line"
  set stream [open $::report a]
  puts $stream $line
  close $stream
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

proc worst_slacks {} {
  set worst {}
  foreach corner $::leak_corners {
    set scene [sta::find_scene $corner]
    dict set worst $corner setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    dict set worst $corner hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  return $worst
}

proc note_slacks {label} {
  dict for {corner sides} [worst_slacks] {
    note [format "%s %s %s worst setup %.3f ps, worst hold %.3f ps" $label $::mode $corner \
      [dict get $sides setup] [dict get $sides hold]]
  }
}

# Worst setup slack of the accumulate loops, register to register. In shift
# mode the loops are scan chains at 10 ns, so they are reported in func mode.
proc note_loop_slacks {label} {
  if {$::mode ne "func"} {
    return
  }
  set registers [get_cells $::leak_loop_registers]
  foreach corner $::leak_corners {
    set path_end [lindex [find_timing_paths -from $registers -to $registers -path_delay max -scenes $corner] 0]
    note [format "%s %s %s accumulate loops (%d registers) worst setup %.3f ps" $label $::mode $corner \
      [llength $registers] [expr {[$path_end slack] * 1e12}]]
  }
}

# Standard cells by threshold flavour, taps and fill aside
proc note_flavours {label} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set line "$label standard cells $total:"
  foreach {flavour name} {SL SLVT L LVT R RVT} {
    append line [format " %s %d (%.1f%%)" $name [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
  note $line
}

# Leakage at TT of the standard cells and of the macros, whose views are
# typical only, so that their figure is an estimate.
proc note_leakage {label} {
  set scene [sta::find_scene TT]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      continue
    }
    set leakage [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 2]
    if {[$master isBlock]} {
      set macros [expr {$macros + $leakage}]
    } else {
      set cells [expr {$cells + $leakage}]
    }
  }
  note [format "%s leakage at TT: standard cells %.4f mW, macros %.4f mW (estimate)" $label \
    [expr {$cells * 1e3}] [expr {$macros * 1e3}]]
}

# TIMING OF THE CLOSED DATABASE
# The session times one sign-off mode at all three corners, with the final
# extraction read for each corner before the constraints, whose port budgets
# ask for clock arrivals. Timing is set up as sign-off sets it: on-chip
# variation, with recovery, removal and clock gating checks.
read_kit $leak_corners $stage_dir/6_final.odb
foreach corner $leak_corners {
  read_spef -corner $corner $stage_dir/6_final.spef
}
set ::clock_tree_built 1
source constraints/sre_$mode.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set floors [worst_slacks]
set closed_electrical [electrical_violations]
note "closed database $stage_dir/6_final.odb, timed at [elapsed]"
note_slacks closed
note_loop_slacks closed
note "closed $closed_electrical slew or capacitance violations"
if {$step eq "func_check"} {
  note_flavours closed
  note_leakage closed
  write_def $leak_dir/6_final_closed.def
}

# SLACK AND SWAPS
# The scenes and sides whose worst slack fell below the closed database's,
# each as {corner side slack floor}
proc timing_losses {} {
  set losses {}
  set now [worst_slacks]
  dict for {corner sides} $::floors {
    dict for {side floor} $sides {
      if {[dict get $now $corner $side] < $floor} {
        lappend losses [list $corner $side [dict get $now $corner $side] $floor]
      }
    }
  }
  return $losses
}

# Setup slack in ps, the worst over the cell's data pins and all corners
proc cell_slack {cell} {
  set worst 1e30
  set pins [$cell pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![sta::is_clock $pin]} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  $pins finish
  return $worst
}

# Setup slack in ps at each corner, the worst over the cell's data pins
proc corner_slacks {cell} {
  set slacks {}
  foreach corner $::leak_corners {
    dict set slacks $corner 1e30
  }
  set pins [$cell pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::is_clock $pin]} {
      continue
    }
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
          set path [$paths next]
          set corner [lindex [$path tag] 1]
          set slack [expr {[$path slack] * 1e12}]
          if {$slack < [dict get $slacks $corner]} {
            dict set slacks $corner $slack
          }
        }
        $paths finish
      }
    }
  }
  $pins finish
  return $slacks
}

proc drives_clock {cell} {
  set found 0
  set pins [$cell pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "output" && [sta::is_clock $pin]} {
      set found 1
    }
  }
  $pins finish
  return $found
}

# Each candidate maps to {cell master twin}. Index 1 puts back the master
# that the cell had before the swap and index 2 swaps to the twin.
proc swap_to {insts index} {
  foreach inst $insts {
    $inst swapMaster [lindex [dict get $::candidates $inst] $index]
  }
}

proc without {list drop} {
  set dropped [dict create]
  foreach item $drop {
    dict set dropped $item 1
  }
  set kept {}
  foreach item $list {
    if {![dict exists $dropped $item]} {
      lappend kept $item
    }
  }
  return $kept
}

proc short_of_guard {insts} {
  sta::find_requireds
  set short {}
  foreach inst $insts {
    dict for {corner slack} [corner_slacks [lindex [dict get $::candidates $inst] 0]] {
      if {$slack < [dict get $::floors $corner setup] + $::leak_guard_ps} {
        lappend short $inst
        break
      }
    }
  }
  return $short
}

# The cells of the batch that drive a net with a slew or capacitance
# violation
proc electrical_offenders {batch} {
  if {[electrical_violations] <= $::closed_electrical} {
    return {}
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects [sta::find_pin $name]] -filter "direction == output"] {
        dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
      }
    }
  }
  set found {}
  foreach inst $batch {
    if {[dict exists $drivers $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# The cells on the paths of a search. The timer frees the paths at its next
# search, so they are read at once.
proc path_cells {path_ends} {
  set cells {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        lappend cells [sta::sta_to_db_inst [$pin instance]]
      }
    }
  }
  return $cells
}

# The cells and those up to the given number of nets away from them
proc near_cells {cells depth} {
  set near [dict create]
  foreach inst $cells {
    dict set near $inst 1
  }
  for {set level 0} {$level < $depth} {incr level} {
    foreach inst [dict keys $near] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          dict set near [$other getInst] 1
        }
      }
    }
  }
  return $near
}

# The cells of the batch near the worst path of each scene that lost. The
# timer carries the worst slew at a pin from any of its inputs, so a swap
# beside the path slows it through a side input, and a lighter load speeds
# a hold path.
proc path_culprits {batch losses depth} {
  set cells {}
  foreach loss $losses {
    lassign $loss corner side
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    lappend cells {*}[path_cells [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]]
  }
  set near [near_cells $cells $depth]
  set found {}
  foreach inst $batch {
    if {[dict exists $near $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# Cells of a swapped batch go back while any scene's worst slack lies below
# the closed database's: those near each losing path, searched one net
# further each time none is near, and at last the whole batch. Returns the
# cells kept.
proc settle {batch} {
  set depth 1
  while {[llength [set losses [timing_losses]]] > 0} {
    set culprits [path_culprits $batch $losses $depth]
    if {[llength $culprits] == 0 && $depth < 3} {
      incr depth
      continue
    }
    if {[llength $culprits] == 0} {
      set culprits $batch
    }
    foreach loss $losses {
      puts [format "LEAK %s: %s %s %.3f ps, below the closed %.3f ps" $::step {*}$loss]
    }
    puts "LEAK $::step: [llength $culprits] cells within $depth nets of the path go back"
    swap_to $culprits 1
    set batch [without $batch $culprits]
    set depth 1
  }
  return $batch
}

set db [ord::get_db]
set block [ord::get_db_block]
set candidates [dict create]
set swaps_taken [dict create]

# SWAP LISTS
# A list holds one name a line for each swap that a cell took, those of the
# first swap of leak_swaps first. A cell taken from SLVT to LVT and then to
# RVT is listed twice.
proc swap_label {swap} {
  if {[llength $::leak_swaps] == 1} {
    return ""
  }
  set names {SL SLVT L LVT R RVT}
  return "[dict get $names [lindex $swap 0]] to [dict get $names [lindex $swap 1]], "
}

proc write_names {file insts} {
  set stream [open $file w]
  foreach inst $insts {
    puts $stream [$inst getName]
  }
  close $stream
}

proc write_swaps {file insts} {
  set stream [open $file w]
  foreach swap $::leak_swaps {
    foreach inst $insts {
      if {$swap in [dict get $::swaps_taken $inst]} {
        puts $stream [$inst getName]
      }
    }
  }
  close $stream
}

proc read_names {file} {
  set stream [open $file r]
  set insts {}
  while {[gets $stream name] >= 0} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      close $stream
      error "$file names $name, which the database does not hold"
    }
    lappend insts $inst
  }
  close $stream
  return $insts
}

# The first swap from the master's flavour, and the twin that it gives
proc twin_of {master} {
  set name [$master getName]
  foreach swap $::leak_swaps {
    lassign $swap from to
    if {[regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to" twin_name]} {
      set twin [$::db findMaster $twin_name]
      if {$twin ne "NULL"} {
        return [list $swap $twin]
      }
    }
  }
  error "$name has no twin in the swaps $::leak_swaps"
}

# Makes the swaps of a list again, as candidates of this session. A cell
# listed twice takes the second swap from the flavour that the first gave it,
# and index 1 of its candidate stays the closed database's master.
proc swap_listed {file} {
  set listed {}
  foreach inst [read_names $file] {
    if {[dict exists $::candidates $inst]} {
      lassign [dict get $::candidates $inst] cell master reached
    } else {
      set cell [sta::find_instance [$inst getName]]
      set master [$inst getMaster]
      set reached $master
      lappend listed $inst
    }
    lassign [twin_of $reached] swap twin
    dict set ::candidates $inst [list $cell $master $twin]
    dict lappend ::swaps_taken $inst $swap
  }
  swap_to $listed 2
  return $listed
}

proc note_swapped {insts} {
  set line "[llength $insts] cells swapped"
  if {[llength $::leak_swaps] > 1} {
    set counts {}
    foreach swap $::leak_swaps {
      set count 0
      foreach inst $insts {
        if {$swap in [dict get $::swaps_taken $inst]} {
          incr count
        }
      }
      lappend counts "[string trimright [swap_label $swap] {, }] $count"
    }
    append line " ([join $counts {, }])"
  }
  note "$line, at [elapsed]"
}

switch $step {
  shift_window {
    # SHIFT WINDOW
    # The worst slack of shift mode lies on paths, a crossing among them,
    # whose functional slack is far above the functional worst, so the guard
    # of the functional session alone would let swaps take it. The cells on
    # or beside a shift path within the window of the shift worst, at any
    # corner, are kept out of the swaps.
    set paths 0
    set cells {}
    foreach corner $leak_corners {
      foreach {side delay} {setup max hold min} {
        set limit [expr {[dict get $floors $corner $side] + [dict get $leak_shift_window_ps $side]}]
        set path_ends [find_timing_paths -path_delay $delay -scenes $corner -slack_max $limit \
          -group_path_count 100000 -endpoint_path_count 1]
        incr paths [llength $path_ends]
        lappend cells {*}[path_cells $path_ends]
      }
    }
    set kept [dict keys [near_cells $cells 1]]
    write_names $leak_dir/7_leak_shift_kept.txt $kept
    note "$paths shift paths in the window keep [llength $kept] cells out of the swaps"
    exit
  }
  func_swaps {
    # CANDIDATES
    # Every placed cell in a swap's from flavour with a twin of the same
    # footprint in its to flavour is a candidate, except the clock tree, the
    # flops and the cells of the shift window. The tree stays as it was built
    # and balanced. Flops stay LVT because their clock pins load the tree's
    # leaves: the lighter RVT clock pin moves clock arrivals by a fraction of
    # a picosecond, which lowered the worst hold at FF when flops were
    # swapped, and would move the port registers against the mean, whose
    # spread sign-off holds to 5% of the period. The synchronizer flops (the
    # reset synchronizers and the first stages in u_cdc) would keep LVT in any
    # case, because a higher threshold slows the resolution of a metastable
    # state and so cuts their MTBF. Each swap finds its candidates after the
    # one before has stood, so its cells are timed at their new flavour.
    set shift_kept [dict create]
    foreach inst [read_names $leak_dir/7_leak_shift_kept.txt] {
      dict set shift_kept $inst 1
    }
    set swapped {}
    foreach swap $leak_swaps {
      lassign $swap from to
      set label [swap_label $swap]
      set candidates [dict create]
      set kept_clock 0
      set kept_flops 0
      set kept_shift 0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
          continue
        }
        if {![regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to" twin_name]} {
          continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
          continue
        }
        set cell [sta::find_instance [$inst getName]]
        if {[drives_clock $cell]} {
          incr kept_clock
        } elseif {[regexp $leak_kept_masters $name]} {
          incr kept_flops
        } elseif {[dict exists $shift_kept $inst]} {
          incr kept_shift
        } else {
          dict set candidates $inst [list $cell $master $twin]
        }
      }
      note "$label[dict size $candidates] candidates; kept $kept_clock clock tree cells, $kept_flops flops, $kept_shift in the shift window"

      # SWAP
      # Each round takes the candidates whose setup slack lies above the
      # guard by at least the round's threshold, the most slack first. The
      # batch is swapped, the cells that fell short of the guard at some
      # corner or broke a slew or capacitance limit go back, and the rest
      # must keep the worst slack of every scene. Cells short of the guard
      # are tried again in later rounds.
      set pending [dict keys $candidates]
      foreach threshold $leak_rounds_ps {
        set floor [expr {[dict get $floors [lindex $leak_corners 0] setup] + $leak_guard_ps + $threshold}]
        set ranked {}
        foreach inst $pending {
          set slack [cell_slack [lindex [dict get $candidates $inst] 0]]
          if {$slack >= $floor} {
            lappend ranked [list $slack $inst]
          }
        }
        set batch {}
        foreach entry [lsort -real -decreasing -index 0 $ranked] {
          lappend batch [lindex $entry 1]
        }
        swap_to $batch 2
        set short [short_of_guard $batch]
        swap_to $short 1
        set batch [without $batch $short]
        set offenders [electrical_offenders $batch]
        swap_to $offenders 1
        set batch [without $batch $offenders]
        set kept [settle $batch]
        set pending [without $pending [concat $batch $offenders]]
        foreach inst $kept {
          if {![dict exists $swaps_taken $inst]} {
            lappend swapped $inst
          }
          dict lappend swaps_taken $inst $swap
        }
        note [format "%sround %d ps: %d tried, %d short of the guard, %d broke a limit, %d lost timing, %d kept, at %s" \
          $label $threshold [llength $ranked] [llength $short] [llength $offenders] \
          [expr {[llength $batch] - [llength $kept]}] [llength $kept] [elapsed]]
      }
    }
    write_swaps $leak_dir/7_leak_func_swaps.txt $swapped
  }
  shift_check {
    # SHIFT CHECK
    # The swaps are timed in shift mode, and those near a path that lost
    # slack go back. The timer stops the clock at the kit's clock gates while
    # their test enable is held at 1, so the gated registers go untimed in
    # this mode. Their shift paths are the functional ones at a 10 ns period,
    # with the same hold checks, which the functional sessions hold. A cell
    # that goes back returns to its flavour in the closed database, undoing
    # both swaps where it took two, so that taking every swap back restores
    # the closed database's slacks.
    set listed [swap_listed $leak_dir/7_leak_func_swaps.txt]
    set swapped [settle $listed]
    note "[expr {[llength $listed] - [llength $swapped]}] of [llength $listed] swaps went back"
    write_swaps $leak_dir/7_leak_swaps.txt $swapped
  }
  func_check {
    # FUNCTIONAL CHECK
    # A swap that went back in shift mode leaves its LVT load on the nets
    # around it, so the swaps that stand are timed once more in functional
    # mode before the database is written.
    set swapped [swap_listed $leak_dir/7_leak_swaps.txt]
  }
}

# RESULT
# A slew or capacitance violation or a lower worst slack stops the stage.
note_swapped $swapped
note_slacks eco
note_loop_slacks eco
if {[electrical_violations] > $closed_electrical || [llength [timing_losses]] > 0} {
  error "the swaps lose timing: [timing_losses], [electrical_violations] slew or capacitance violations"
}
if {$step ne "func_check"} {
  exit
}
note_flavours eco
note_leakage eco

# DATABASE AND VIEWS
# Every swap keeps its footprint and pins, so the routing, the fill and the
# power grid stay as they were and nothing is placed or routed again.
write_db $leak_dir/7_leak.odb.tmp
file rename -force $leak_dir/7_leak.odb.tmp $leak_dir/7_leak.odb
write_def $leak_dir/7_leak.def
write_verilog -remove_cells [list FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_*] $leak_dir/7_leak.v

# UNCHANGED LAYOUT
# A line of the closed database becomes the ECO's line by one swap or by
# several in turn.
proc swapped_line {closed_line eco_line} {
  for {set first 0} {$first < [llength $::leak_swaps]} {incr first} {
    set line $closed_line
    foreach swap [lrange $::leak_swaps $first end] {
      lassign $swap from to
      set line [string map [list _ASAP7_75t_$from _ASAP7_75t_$to] $line]
      if {$line eq $eco_line} {
        return 1
      }
    }
  }
  return 0
}

# Returns how many lines of two files differ only in the flavour of a master,
# and how many differ otherwise. A SPEF's date is not counted.
proc compare_lines {closed_file eco_file} {
  set closed [open $closed_file r]
  set eco [open $eco_file r]
  set flavour_lines 0
  set other_lines 0
  while {[gets $closed closed_line] >= 0} {
    if {[gets $eco eco_line] < 0} {
      incr other_lines
      break
    }
    if {$closed_line eq $eco_line || [string match {[*]DATE *} $closed_line]} {
      continue
    }
    if {[swapped_line $closed_line $eco_line]} {
      incr flavour_lines
    } else {
      incr other_lines
    }
  }
  if {[gets $eco eco_line] >= 0} {
    incr other_lines
  }
  close $closed
  close $eco
  return [list $flavour_lines $other_lines]
}

# The DEFs before and after may differ only in one component line for each
# swap. Every other line, the placement, the fill, the pins, the grid and
# each net's wires and vias among them, must be the same.
lassign [compare_lines $leak_dir/6_final_closed.def $leak_dir/7_leak.def] flavour_lines other_lines
file delete $leak_dir/6_final_closed.def
note "DEF against the closed database: $flavour_lines components changed flavour, $other_lines other lines differ"
if {$other_lines > 0 || $flavour_lines != [llength $swapped]} {
  error "the layout changed beyond [llength $swapped] swaps"
}

# GDS
# Streamed as the final stage streams it: the kit's cells as instances, the
# macros as empty cells and every routed segment added from the database.
exec env DB=$leak_dir/7_leak.odb WIRE_SHAPES=$leak_dir/7_leak_wires.txt \
  openroad -python -exit flow/lib/wire_shapes.py >@ stdout 2>@ stderr
exec klayout -zz -r flow/lib/stream.py \
  -rd wire_shapes=$leak_dir/7_leak_wires.txt \
  -rd design=$design \
  -rd technology=$platform_dir/KLayout/asap7.lyt \
  -rd def_file=$leak_dir/7_leak.def \
  -rd gds_file=$leak_dir/7_leak.gds \
  -rd lef_files=[join [kit_lef]] \
  -rd cell_gds_files=[join [kit_gds]] \
  -rd allow_empty=^fakeram >@ stdout 2>@ stderr

# PARASITICS
# The extraction must equal the closed database's but for the masters of the
# swapped drivers, which the SPEF names.
set_parasitic_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $leak_dir/7_leak.spef
lassign [compare_lines $stage_dir/6_final.spef $leak_dir/7_leak.spef] flavour_lines other_lines
note "SPEF against the closed database: $flavour_lines lines name a swapped master, $other_lines other lines differ"
if {$other_lines > 0} {
  error "the extracted parasitics changed"
}
note "done at [elapsed]"
