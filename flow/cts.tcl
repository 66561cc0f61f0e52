set input 3_place
set timing 1
source flow/setup.tcl
source flow/clusters.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# MEMORY CLOCK GATES
# Every macro has a gate of its own in the RTL. The gate is placed beside the
# macro's clock pin and taken off the clock for the tree builder, which would
# otherwise give the macros a tree of their own, clocked well ahead of the
# registers that meet them. After the tree its clock pin joins the tree net
# whose arrival suits the macro.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set memory_pins {}
  set others 0
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend memory_pins $iterm
    } else {
      incr others
    }
  }
  if {![llength $memory_pins] || $others} continue
  lassign [[lindex $memory_pins 0] getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] disconnect
  lappend memory_gates [list $inst $memory_pins]
}
puts "[llength $memory_gates] memory clock gates off the tree"

# CLOCK GATE CLONES
# A gate at the root of a wide tree is clocked far ahead of its registers, and
# the gating check of its enable loses that insertion delay. Each gate is
# split by location into clones of at most gate_fanout sinks spread over at
# most gate_span um, on one side of every memory, each at its sinks' centre,
# so every gate sits one or two buffer levels above its registers. The
# synthesized ICGx1 gives 120 ps of slew into a tree, so every gate takes
# gate_cell.
set cluster_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend cluster_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clones 0
set gate_master [[ord::get_db] findMaster $gate_cell]
set memory_gate_names [lmap entry $memory_gates {[lindex $entry 0] getName}]
set leaf_gates {}
set upper_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  if {[$inst getName] in $memory_gate_names} continue
  set drives_gate 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_gate 1
    }
  }
  if {$drives_gate} {
    lappend upper_gates $inst
  } else {
    lappend leaf_gates $inst
  }
}

# A register-enable gate that synthesis put behind a unit gate gets a unit
# gate clone of its own beside it, once its own clones are made. Under a
# shared unit clone it sat three buffer levels down, and the tree builder
# balanced every other branch to those doubly gated registers
# (runs/flow-cts-gates.rst).
foreach inst [concat $leaf_gates $upper_gates] {
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  set gate_sinks {}
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_sinks [list $iterm]
    } else {
      lappend sinks $iterm
    }
  }
  set groups $gate_sinks
  if {[llength $sinks]} {
    lappend groups {*}[split_compact $sinks $gate_fanout $gate_span]
  }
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

# ENABLE TREES
# pipe_en reaches every unit gate clone across the die, and repair_design
# buffered its thousand loads as a chain of about 1,070 ps on the ninth pass
# (runs/flow-pass9.rst). Every enable net with more than enable_fanout gate
# enables gets a tree by location instead: groups of at most enable_fanout
# pins, each behind a buffer at its centre, level by level up to the net.
proc enable_tree {net sinks level} {
  global block enable_fanout enable_buffers
  if {[llength $sinks] <= $enable_fanout} {
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    return 0
  }
  set master [[ord::get_db] findMaster [lindex $enable_buffers [expr {min($level, [llength $enable_buffers] - 1)}]]]
  set count [expr {([llength $sinks] + $enable_fanout - 1) / $enable_fanout}]
  set inputs {}
  set index 0
  foreach group [split_sinks $sinks $count] {
    set name "enable_tree_[$net getId]_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    lassign [sink_centre $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $output
    foreach sink $group {
      $sink disconnect
      $sink connect $output
    }
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return [expr {$index + [enable_tree $net $inputs [expr {$level + 1}]]}]
}

set enable_pins {}
set enable_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm ENA]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    dict lappend enable_pins [$net getId] $pin
    dict set enable_nets [$net getId] $net
  }
}
set tree_buffers 0
dict for {id pins} $enable_pins {
  if {[llength $pins] <= $enable_fanout} continue
  incr tree_buffers [enable_tree [dict get $enable_nets $id] $pins 0]
}
puts "enable trees: $tree_buffers buffers"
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
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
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

# MEMORY CLOCK TAPS
# Each memory gate's clock joins the net of the free clock tree whose arrival,
# with the gate's own delay, comes nearest to macro_clock_lead ps ahead of the
# mean arrival of the registers that the macro's data pins meet. A memory input
# needs 50 ps of hold at every corner, so the macro leads its registers a
# little. Only nets driven within macro_clock_reach um of the macro count, so
# that the tap does not add a long clock wire, unless none of them comes within
# macro_clock_tolerance of the target: the reach then doubles, twice at most.
# On a trial of the tree with SLVT gates, every net within reach of
# u_psum_mem1 missed its target by 69 ps or more. Each gate's delay is measured
# once it is connected, and its tap is chosen again with it.
# Taps are leaf nets, which reach register or gate clock pins, and the delay
# buffers' nets. On the ninth pass an upper net of the tree, whose arrival
# at its driver lay well before its far end, clocked u_chan_buf1 79 ps after
# its registers (runs/flow-pass9.rst).
proc free_tree_nets {port_name} {
  set nets {}
  set queue [list [[$::block findBTerm $port_name] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf [string match delaynet_* [$net getName]]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}

proc mean_register_arrival {memory_pins} {
  set sinks {}
  set sources {}
  foreach iterm $memory_pins {
    set inst [$iterm getInst]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set direction [get_property $pin direction]
      if {[get_property $pin lib_pin_name] in {clk wclk rclk}} continue
      if {$direction eq "input"} {
        lappend sinks $pin
      } elseif {$direction eq "output"} {
        lappend sources $pin
      }
    }
  }
  set pins {}
  lappend pins {*}[get_fanin -to $sinks -startpoints_only -flat]
  lappend pins {*}[get_fanout -from $sources -endpoints_only -flat]
  set total 0.0
  set count 0
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst eq "" || ![regexp {^(DFF|SDF|ASYNC)} [get_property $inst ref_name]]} continue
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq ""} continue
    set value [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $value]} continue
    set total [expr {$total + $value}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$total / $count}]
}

proc choose_tap {candidates x y target gate_delay} {
  global dbu macro_clock_reach macro_clock_tolerance
  set nearest ""
  set nearest_distance 1e30
  foreach candidate $candidates {
    lassign $candidate net arrival dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  foreach reach [list $macro_clock_reach [expr {2 * $macro_clock_reach}] [expr {4 * $macro_clock_reach}]] {
    set best ""
    set best_error 1e30
    foreach candidate $candidates {
      lassign $candidate net arrival dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
      if {$distance > $reach} continue
      set error [expr {abs($arrival + $gate_delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne "" && $best_error <= $macro_clock_tolerance} break
  }
  return [expr {$best eq "" ? $nearest : $best}]
}

set candidates {}
foreach net [free_tree_nets clk] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set arrival 0.0
    set box [[lindex [$net getBTerms] 0] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lassign [$driver getAvgXY] found dx dy
  }
  if {![string is double -strict $arrival]} continue
  lappend candidates [list $net $arrival $dx $dy]
}

set taps {}
foreach entry $memory_gates {
  lassign $entry gate memory_pins
  lassign [[lindex $memory_pins 0] getAvgXY] found x y
  set mean [mean_register_arrival $memory_pins]
  if {$mean eq ""} {
    error "[[[lindex $memory_pins 0] getInst] getName] meets no register"
  }
  dict set taps [$gate getName] [list $gate $memory_pins $x $y [expr {$mean - $macro_clock_lead}]]
}

set gate_delays {}
foreach round {1 2} {
  dict for {name tap} $taps {
    lassign $tap gate memory_pins x y target
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    set gate_delay [expr {[dict exists $gate_delays $name] ? [dict get $gate_delays $name] : 0.0}]
    $clock_pin connect [choose_tap $candidates $x $y $target $gate_delay]
  }
  estimate_parasitics -placement
  dict for {name tap} $taps {
    lassign $tap gate memory_pins x y target
    set tap_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set memory_pin [lindex $memory_pins 0]
    set memory_arrival [get_property [get_pins [[$memory_pin getInst] getName]/[[$memory_pin getMTerm] getName]] arrival_max_rise]
    dict set gate_delays $name [expr {$memory_arrival - $tap_arrival}]
    if {$round == 2} {
      puts [format "%s on %s: memory clock at %.1f ps, target %.1f ps" $name \
        [[[$gate findITerm CLK] getNet] getName] $memory_arrival $target]
    }
  }
}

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
