# CLOCK LEAF SPLITS
# A leaf net of the tree whose registers stretch far apart is cut into groups
# of sinks that span at most span_um along the net's longer side. The first
# group keeps the leaf's buffer, moved to its centroid, and each further group
# gets a buffer of the same master at its own centroid, driven from the same
# branch, so that every group keeps the tree's depth.

proc sink_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# The leaf's driver and sinks, or an empty list when net is not a leaf of the
# tree (its driver is not a clkbuf_leaf buffer) or has fewer than two sinks.
proc clock_leaf_sinks {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_leaf* [$driver getName]] || [llength $sinks] < 2} {
    return {}
  }
  return [list $driver $sinks]
}

# The sinks' spread along the net's longer side, in um
proc clock_leaf_span {net} {
  set box [$net getTermBBox]
  return [microns [expr {max([$box dx], [$box dy])}]]
}

# Splits the leaf net, naming new buffers and nets after the leaf with
# _<tag><n>, and returns the group sizes.
proc split_clock_leaf {net span_um tag} {
  set block [ord::get_db_block]
  lassign [clock_leaf_sinks $net] driver sinks
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set groups {}
  set group {}
  set start 0
  foreach entry [lsort -integer -index 0 $keyed] {
    lassign $entry position iterm
    if {[llength $group] > 0 && [microns [expr {$position - $start}]] > $span_um} {
      lappend groups $group
      set group {}
    }
    if {[llength $group] == 0} {
      set start $position
    }
    lappend group $iterm
  }
  lappend groups $group
  $driver setLocation {*}[sink_centroid [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_$tag$index]
    set split_net [odb::dbNet_create $block [$net getName]_$tag$index]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation {*}[sink_centroid $group]
    $buffer setPlacementStatus PLACED
  }
  return [lmap group $groups {llength $group}]
}
