# LOCATION CLUSTERS
# A group's centre, and a split of pins into count groups of nearly equal size
# that cuts the longer side of their spread each time.
proc sink_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sx sy
    set x [expr {$x + $sx}]
    set y [expr {$y + $sy}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc split_sinks {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend points [list $sink $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set low [expr {$count / 2}]
  set cut [expr {[llength $points] * $low / $count}]
  set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [split_sinks $first $low] [split_sinks $second [expr {$count - $low}]]]
}

# A split into groups of at most fanout pins, each no wider or taller than
# span um, halving the longer side each time. A group within those bounds
# that has members on both sides of one of cluster_obstacles (boxes in
# database units, the macros where the caller lists them) is then cut at that
# obstacle's centre line. A gate clone and its tree serve one group, and a
# group on both sides of a memory drives its leaf nets round it: on the
# fifteenth pass 62 clock nets spanned a memory, most of them the history
# memory, and one leaf net with five pins in a 25 um box had 202 um of global
# route (runs/flow-pass15-route.rst). obstacle_between gives the axis and the
# centre line of the first obstacle that lies between a group's members.
proc obstacle_between {xs ys} {
  global cluster_obstacles
  if {![info exists cluster_obstacles]} {
    return {}
  }
  set xmin [lindex $xs 0]
  set xmax [lindex $xs end]
  set ymin [lindex $ys 0]
  set ymax [lindex $ys end]
  foreach box $cluster_obstacles {
    lassign $box x0 y0 x1 y1
    if {$xmin < $x0 && $xmax > $x1 && $ymin < $y1 && $ymax > $y0} {
      return [list x [expr {($x0 + $x1) / 2}]]
    }
    if {$ymin < $y0 && $ymax > $y1 && $xmin < $x1 && $xmax > $x0} {
      return [list y [expr {($y0 + $y1) / 2}]]
    }
  }
  return {}
}

proc split_at_line {sinks cut} {
  lassign $cut axis centre
  set low {}
  set high {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    if {[set $axis] < $centre} {
      lappend low $sink
    } else {
      lappend high $sink
    }
  }
  return [list $low $high]
}

proc split_compact {sinks fanout span} {
  global dbu
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set side [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  if {[llength $sinks] <= $fanout && $side <= $span} {
    set cut [obstacle_between $xs $ys]
    if {$cut eq ""} {
      return [list $sinks]
    }
    set halves [split_at_line $sinks $cut]
  } else {
    set halves [split_sinks $sinks 2]
  }
  set groups {}
  foreach half $halves {
    lappend groups {*}[split_compact $half $fanout $span]
  }
  return $groups
}
