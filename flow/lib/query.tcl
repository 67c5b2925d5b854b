proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc named {insts pattern} {
  foreach inst $insts {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# Returns a dict from edge name ("west", "east south", "east north") to its
# port bits in order.
proc read_pin_order {file} {
  set stream [open $file r]
  set order [dict create]
  set edge ""
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(west|east south|east north)$} $line]} {
      set edge $line
      dict set order $edge {}
      continue
    }
    if {$edge eq ""} {
      error "$file: pin $line comes before any edge"
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend order $edge "$name\[$bit\]"
      }
    } else {
      dict lappend order $edge $line
    }
  }
  close $stream
  return $order
}

# The write pin (wd_in) of one of the given macros that a port feeds, through
# at most a few cells and never through a clock pin, or "" if none.
proc feeds_write_pin {port macros {levels 5}} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  for {set depth 0} {$depth < $levels} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        set inst [$iterm getInst]
        if {[lsearch -exact $macros $inst] >= 0} {
          if {[string match wd_in* [[$iterm getMTerm] getName]]} {
            return $iterm
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return ""
}

# Input pins that a net reaches through buffers and inverters
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[net_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
