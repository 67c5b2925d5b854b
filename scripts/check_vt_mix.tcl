# LIMITS OF THE SPECIFICATION
set slvt_max_percent 25.0
set rvt_min_percent 30.0

proc finish {verdict message} {
  puts "VT MIX $verdict: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  finish FAIL "no database (set DB to an existing .odb)"
}
if {[catch {read_db $::env(DB)} message]} {
  finish FAIL "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish FAIL "$::env(DB) holds no design"
}
# The RVT floor binds only once the leakage ECO has run (LEAKAGE_ECO=1).
set check_rvt [expr {[info exists ::env(LEAKAGE_ECO)] && $::env(LEAKAGE_ECO) eq "1"}]

# COUNT
# Macros, tap cells (TAPCELL*), fill (FILLER*) and decap (DECAP*) are not
# counted. Every other instance is a standard cell, ties, clock gates, clock
# and repair buffers included.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set excluded [dict create macro 0 tap 0 fill 0 decap 0]
set unplaced 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macro
    continue
  }
  switch -glob -- $name {
    TAPCELL* { dict incr excluded tap; continue }
    FILLER* { dict incr excluded fill; continue }
    DECAP* { dict incr excluded decap; continue }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

# REPORT
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "database $::env(DB)"
puts [format "standard cells %d (not counted: %d macros, %d taps, %d fill, %d decap)" $total \
  [dict get $excluded macro] [dict get $excluded tap] [dict get $excluded fill] [dict get $excluded decap]]
if {[llength $unknown] > 0} {
  finish FAIL "[llength $unknown] cells have no threshold flavour in their name, for example [lindex $unknown 0]"
}
if {$total == 0} {
  finish FAIL "no standard cells in $::env(DB)"
}
if {$unplaced > 0} {
  finish FAIL "$unplaced of $total standard cells are not placed"
}
set percent [dict create]
foreach {flavour label} {SL SLVT L LVT R RVT SRAM SRAM} {
  dict set percent $flavour [expr {100.0 * [dict get $counts $flavour] / $total}]
  puts [format "%-5s %7d  %5.1f%%" $label [dict get $counts $flavour] [dict get $percent $flavour]]
}

# VERDICT
set slvt [dict get $percent SL]
set rvt [dict get $percent R]
set summary [format "SLVT %.1f%% (at most %.0f%%)" $slvt $slvt_max_percent]
if {$check_rvt} {
  append summary [format ", RVT %.1f%% (at least %.0f%%)" $rvt $rvt_min_percent]
} else {
  append summary [format ", RVT %.1f%% (not judged)" $rvt]
}
if {$slvt > $slvt_max_percent || ($check_rvt && $rvt < $rvt_min_percent)} {
  finish FAIL $summary
}
finish PASS $summary
