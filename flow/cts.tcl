set input 3_place
set timing 1
source flow/setup.tcl
source flow/clusters.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that meet them. Their clock pins are taken off the
# gated nets here and joined to the nearest leaf of the same net's register
# tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {$name ni {clk wclk rclk}} continue
    lappend macro_clocks [list $inst $name [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK GATE CLONES
# A gate at the root of a wide tree is clocked far ahead of its registers, and
# the gating check of its enable loses that insertion delay. Each gate is
# split by location into clones of at most gate_fanout sinks spread over at
# most gate_span um, each at its sinks' centre, so every gate sits one or two
# buffer levels above its registers. The synthesized ICGx1 gives 120 ps of
# slew into a tree, so every gate takes gate_cell.
set clones 0
set gate_master [[ord::get_db] findMaster $gate_cell]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set groups [split_compact $sinks $gate_fanout $gate_span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_clone$index"]
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      incr clones
    }
    lassign [sink_centre $group] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
}
puts "added $clones clock gate clones"
detailed_placement

# The clones' enable and scan enable nets now reach across the unit, and
# were last buffered for one gate.
estimate_parasitics -placement
repair_design
detailed_placement

# TREE
# Dummy loads are left out: the tree builder finds no layout for the inverter
# that it picks for them (CTS-0118), with two corners loaded. The tree's nets
# get no non-default rule, because the global router spent its congestion
# rounds taking the rule off clock nets one at a time (GRT-0273).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -apply_ndr none -root_buf $cts_root_buffer -buf_list $cts_buffers

# Leaf nets below a gated net: every net that a tree buffer under it drives
# and that reaches a register's clock pin.
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CLKBUF)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {$registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

foreach entry $macro_clocks {
  lassign $entry inst name net
  set pin [$inst findITerm $name]
  lassign [$pin getAvgXY] found x y
  set best $net
  set best_distance 1e30
  # The leaves of the gate's clones count too. Hung on the leaves of the
  # gate that synthesis gave them, the memories were 85 to 285 um from their
  # driver on the sixth pass's placement, and setup read -600 ps after the
  # tree (runs/flow-pass7.rst). Through a clone, the sign-off command's
  # equivalence check finds no partner for the clone and fails on the
  # memory's clock pin, which stays open.
  set leaves [leaf_nets $net]
  for {set index 1} {[set clone [$block findNet "[$net getName]_clone$index"]] ne "NULL"} {incr index} {
    lappend leaves {*}[leaf_nets $clone]
  }
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # One tree stage up from the nearest leaf: a memory input needs 50 ps of
  # hold at every corner, and hung on a leaf the LLR memories were clocked
  # 50 to 70 ps after the registers that write them, so that hold repair
  # filled the pin channels with buffers. A stage earlier, their clock leads
  # their registers, which the read paths gain and the write paths, with
  # their margin, can give.
  for {set stage 0} {$stage < $macro_clock_lead_stages} {incr stage} {
    set driver [$best getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|CLKBUF)} [[$driver_inst getMaster] getName]]} break
    set parent [[$driver_inst findITerm A] getNet]
    if {$parent eq "NULL"} break
    set best $parent
  }
  $pin connect $best
  puts "[$inst getName]/$name on [$best getName], [format %.1f [expr {$best_distance / $dbu}]] um from its nearest leaf's driver"
}

# DELAY BUFFER TRIM
# The tree builder pads branches with delay buffers to balance gated and free
# registers, but its own delay estimate left the gates' register groups up to
# 170 ps apart at the slow corner. A sink's floor is its arrival less the
# delay buffers above it, and the target is the 99th percentile of the
# floors. Every delay buffer whose sinks all stay within the tolerance of the
# target without it is removed, from the root down.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_ports {clk}
set arrival {}
set chains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} continue
  if {[$master isBlock]} {
    set pin_names {clk wclk rclk}
  } elseif {[$master isSequential]} {
    set pin_names {CLK}
  } else {
    continue
  }
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set chain {}
    set root ""
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        set root [[lindex $ports 0] getName]
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[string match delaybuf* [$cell getName]]} {
        lappend chain [$cell getName]
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$root ni $clock_ports} continue
    set name "[$inst getName]/$pin_name"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} continue
    dict set arrival $name $value
    dict set chains $name [lreverse $chain]
  }
}

set delay {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match delaybuf* $name]} continue
  set in [get_property [get_pins $name/A] arrival_max_rise]
  set out [get_property [get_pins $name/Y] arrival_max_rise]
  dict set delay $name [expr {$out - $in}]
}

set floors {}
set below {}
dict for {name chain} $chains {
  set floor [dict get $arrival $name]
  foreach buffer $chain {
    set floor [expr {$floor - [dict get $delay $buffer]}]
    dict lappend below $buffer $name
  }
  lappend floors $floor
}
set floors [lsort -real $floors]
set target [lindex $floors [expr {int(0.99 * ([llength $floors] - 1))}]]
puts [format "clock trim: %d sinks, floors %.1f to %.1f ps, target %.1f ps, %d delay buffers" \
  [llength $floors] [lindex $floors 0] [lindex $floors end] $target [dict size $delay]]

set order [lsort -integer -index 1 [lmap buffer [dict keys $below] {
  set position 1000
  foreach name [dict get $below $buffer] {
    set position [expr {min($position, [lsearch -exact [dict get $chains $name] $buffer])}]
  }
  list $buffer $position
}]]
set removed {}
foreach entry $order {
  set buffer [lindex $entry 0]
  set step [dict get $delay $buffer]
  set lowest 1e9
  foreach name [dict get $below $buffer] {
    set lowest [expr {min($lowest, [dict get $arrival $name])}]
  }
  if {$lowest - $step < $target - $trim_tolerance} continue
  foreach name [dict get $below $buffer] {
    dict set arrival $name [expr {[dict get $arrival $name] - $step}]
  }
  lappend removed $buffer
}

foreach buffer $removed {
  set inst [$block findInst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set final [lsort -real [dict values $arrival]]
puts [format "clock trim: %d delay buffers removed, expected arrivals %.1f to %.1f ps" \
  [llength $removed] [lindex $final 0] [lindex $final end]]

# SCAN ORDER
# The chains were stitched by placement before the tree, so a flop's SI often
# comes from a flop on another branch, and the fast corner's hold check sees
# that skew (8,286 misses and 17,079 hold buffers on the first tree). The
# flops of each chain are put in order again by the leaf net that clocks
# them, so that most SI checks lie within one leaf. Every chain keeps its
# flops, its first and last flop, and each synchroniser pair in sequence.
source flow/scan_common.tcl

proc port_behind {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc nearest_order {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order [lindex $unit 0]
    set x [lindex $unit 1]
    set y [lindex $unit 2]
  }
  return $order
}

set previous_flop {}
set first_flops {}
set old_si_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  lappend old_si_nets [$net getName]
  set source [source_register $net]
  if {$source ne ""} {
    dict set previous_flop $inst $source
  } elseif {[regexp {^scan_in\[(\d+)\]$} [port_behind $net] -> number]} {
    dict set first_flops $number $inst
  }
}
set next_flop {}
dict for {flop source} $previous_flop {
  dict set next_flop $source $flop
}

set moved 0
dict for {number first} $first_flops {
  set chain [list $first]
  while {[dict exists $next_flop [lindex $chain end]]} {
    lappend chain [dict get $next_flop [lindex $chain end]]
  }

  # A synchroniser's second stage stays right behind its first stage, at
  # the ends of the chain too.
  set head [lrange $chain 0 0]
  if {[llength $chain] > 2 && [source_register [[[lindex $chain 1] findITerm D] getNet]] eq $first} {
    set head [lrange $chain 0 1]
  }
  set tail [lrange $chain end end]
  if {[llength $chain] > [llength $head] + 1 && [source_register [[[lindex $chain end] findITerm D] getNet]] eq [lindex $chain end-1]} {
    set tail [lrange $chain end-1 end]
  }
  set groups {}
  set middle [lrange $chain [llength $head] end-[llength $tail]]
  for {set index 0} {$index < [llength $middle]} {incr index} {
    set flop [lindex $middle $index]
    set members [list $flop]
    set following [lindex $middle [expr {$index + 1}]]
    if {$following ne "" && [source_register [[$following findITerm D] getNet]] eq $flop} {
      lappend members $following
      incr index
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    lassign [$flop getLocation] x y
    dict lappend groups $leaf [list $members $x $y]
  }

  # Leaves in nearest-neighbour order from the first flop, and the flops of
  # each leaf likewise from where the last leaf ended.
  set leaf_units {}
  dict for {leaf units} $groups {
    set x 0
    set y 0
    foreach unit $units {
      set x [expr {$x + [lindex $unit 1]}]
      set y [expr {$y + [lindex $unit 2]}]
    }
    lappend leaf_units [list $leaf [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
  }
  lassign [[lindex $head end] getLocation] x y
  set order $head
  foreach leaf [nearest_order $leaf_units $x $y] {
    foreach members [nearest_order [dict get $groups $leaf] $x $y] {
      lappend order {*}$members
      lassign [[lindex $members end] getLocation] x y
    }
  }
  lappend order {*}$tail
  if {[lsort $order] ne [lsort $chain]} {
    error "scan order of chain $number lost or repeated a flop"
  }

  for {set index 1} {$index < [llength $order]} {incr index} {
    set flop [lindex $order $index]
    set driver_net [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne $driver_net} {
      $pin disconnect
      $pin connect $driver_net
      incr moved
    }
  }
}

# Long scan hops. The order above ends a chain's tour with jumps between
# leaves far apart: on the seventh pass one SI pin 290 um away hung on a lane
# register's QN, whose net then carried 60 fF and read -430 ps after the
# tree (runs/flow-pass7.rst). Every SI pin farther than scan_hop_limit from
# the flop that drives it gets a buffer beside that flop, so the long wire
# hangs off a net of its own and the functional net sees one input pin.
set hop_master [[ord::get_db] findMaster $scan_hop_buffer]
set hops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SI]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
  lassign [[$driver getInst] getLocation] dx dy
  lassign [$inst getLocation] x y
  if {abs($x - $dx) + abs($y - $dy) <= $scan_hop_limit * $dbu} continue
  set buffer [odb::dbInst_create $block $hop_master "scan_hop_$hops"]
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  set hop_net [odb::dbNet_create $block "scan_hop_net_$hops"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop_net
  $pin disconnect
  $pin connect $hop_net
  incr hops
}
puts "scan order: $hops SI pins farther than $scan_hop_limit um behind a buffer"

# Buffers that drove only SI pins are left without loads.
set removed 0
set nets [lsort -unique $old_si_nets]
while {[llength $nets]} {
  set nets [lassign $nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  if {[lsearch -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] >= 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend nets [$input getName]
  incr removed
}
puts "scan order: [dict size $first_flops] chains, $moved SI pins moved, $removed buffers removed"

# TIMING
# The SDC is read again with the tree built, so port budgets count from the
# registers' mean arrival.
set clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/pucch_decoder.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

if {$late_repair_passes > 0} {
  repair_timing -setup -skip_last_gasp -max_passes $late_repair_passes
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
global_connect
write_db $build_dir/4_cts.odb
