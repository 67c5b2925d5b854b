set block [ord::get_db_block]
set flavour [lindex $vt_flavours 0]

# MACRO CLOCK PINS
# The tree builder would give the six memories a macro tree of their own,
# clocked well apart from the registers that they exchange data with. Their
# clock pins are taken off the clock here and hung on the register tree once
# it is built.
set clocked_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend clocked_macros [list $pin [$pin getNet]]
  $pin disconnect
}
puts "CLOCK [llength $clocked_macros] macro clock pins taken off the tree"

# TREE
# BUFx12 drives the trunk and the branch points, BUFx4 and BUFx8 the
# clusters. The builder's own cluster size is kept: clusters of 12 or 20
# within 20 or 40 um gave 90 and 109 ps of skew at SS, against 65. Levels are
# balanced so that the branches behind the twelve clock gates get the same
# depth as the free ones. Dummy loads are left out, because the builder finds
# no LEF master for its inverter (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$flavour \
  -buf_list [list BUFx4_ASAP7_75t_$flavour BUFx8_ASAP7_75t_$flavour BUFx12_ASAP7_75t_$flavour] \
  -sink_clustering_enable \
  -balance_levels \
  -obstruction_aware \
  -dont_use_dummy_load
repair_clock_nets

# MACROS ON THE REGISTER TREE
# Each memory gets a BUFx4 of its own at its clock pin. The buffer hangs on
# the branch the master's macro_clock_levels buffers above the leaf nearest the pin, among
# the leaves of the net that clocked the memory. The buffer and its wire then
# take about the delay of the levels skipped, so the memory is clocked near
# the registers' mean, and never far after it, which would cost hold at its
# inputs and time on its read. Hung straight on a leaf 53 um away, a capture
# memory loaded that leaf with 40 fF and was clocked 55 ps after the mean.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match SDF* $master]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
foreach entry $clocked_macros {
  lassign $entry pin net
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest "NULL"
  set best 0
  foreach leaf [clock_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no leaf of [$net getName] for [[$pin getInst] getName]"
  }
  set branch [[$nearest findITerm A] getNet]
  set levels [dict get $macro_clock_levels [[[$pin getInst] getMaster] getName]]
  for {set level 1} {$level < $levels} {incr level} {
    set upper [net_driver $branch]
    if {$upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    set branch [[$upper findITerm A] getNet]
  }
  set name clkbuf_macro_[regsub -all {\W} [[$pin getInst] getName] _]
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block ${name}_clk]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  puts [format "CLOCK %s on %s through %s, %.1f um from the leaf buffer" [[$pin getInst] getName] \
    [$branch getName] $name [microns $best]]
}

# LONG LEAVES
# The builder clustered the ten capture_clk registers of the west edge on one
# leaf 200 um tall, which the finish stage's extraction read at 134 ps of slew
# at SS (run R10). Split only after routing, the leaf gave the routed tree a
# buffer that timing repair had not seen: the worst hold (+8.6 ps at FF) and
# the worst port register (35.8 ps after the mean) were on it. Every leaf
# whose sinks spread over more than leaf_span_limit_um is split here into
# groups of at most leaf_span_um (flow/lib/clock_leaves.tcl), before the
# chain ends, timing repair and routing.
# Leaves that spanned up to 60 um stayed under 36 ps of slew at SS (run R7).
set leaf_span_limit_um 60.0
set leaf_span_um 40.0
source flow/lib/clock_leaves.tcl
foreach net [$block getNets] {
  set leaf [clock_leaf_sinks $net]
  if {[llength $leaf] == 0 || [clock_leaf_span $net] <= $leaf_span_limit_um} {
    continue
  }
  set span [clock_leaf_span $net]
  set count [llength [lindex $leaf 1]]
  set sizes [split_clock_leaf $net $leaf_span_um span]
  puts [format "CLOCK split %s (%d sinks over %.1f um) into groups of %s" [$net getName] $count $span [join $sizes ", "]]
}

# EARLY REGISTERS
# A register named in early_clock_registers is taken off its leaf and hung on
# the net that drives the leaf's buffer, one buffer earlier than the registers
# it launches into. This is set only where a launch from the ungated register
# branch met captures on a gated branch clocked earlier (at 800 ps,
# power_select launched at 337 ps at SS against captures at 264 ps).
if {[info exists early_clock_registers]} {
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set early 0
    foreach pattern $early_clock_registers {
      if {[string match $pattern $name]} {
        set early 1
      }
    }
    if {!$early} {
      continue
    }
    set pin [$inst findITerm CLK]
    set leaf [$pin getNet]
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "$name has no buffered leaf to leave"
    }
    set branch [[$driver findITerm A] getNet]
    $pin disconnect
    $pin connect $branch
    puts "CLOCK $name moved from [$leaf getName] to [$branch getName]"
  }
}
