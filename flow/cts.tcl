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
# A unit's gate at the root of a tree of thousands of registers is clocked far
# ahead of the registers that compute its enable, and the gating check loses
# that insertion delay. Each gate with more sinks than gate_fanout is split by
# location into clones of about that many, each at its sinks' centre, so the
# gates sit one or two levels above the registers.
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set count [expr {([llength $sinks] + $gate_fanout - 1) / $gate_fanout}]
  if {$count <= 1} continue
  set groups [split_sinks $sinks $count]
  set master [$inst getMaster]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_clone$index"]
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

# TREE
# Dummy loads are left out: the tree builder finds no layout for the inverter
# that it picks for them (CTS-0118), with two corners loaded.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf $cts_root_buffer -buf_list $cts_buffers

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
  $pin connect $best
  puts "[$inst getName]/$name on [$best getName], [format %.1f [expr {$best_distance / $dbu}]] um from its driver"
}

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
