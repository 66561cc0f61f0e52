set input 2_floorplan
set timing 1
source flow/setup.tcl

# SYNTHESIS BUFFERS
# ABC's fanout buffers are sized without wires and often come as chains of
# ten-load stages, fifteen deep on one inverse DFT path. They are removed
# here, so that repair_design buffers each net again from its placement.
remove_buffers

# CHANNEL MOUTHS
# Every pin of a memory pair leaves its shared channel through the channel's
# open end. On the fifth pass, detailed routing left 4,300 of its 19,347
# violations at the mouth of the first LLR pair's channel, where the placer
# had packed logic against the memories' top edges (runs/flow-pass5.rst). A
# soft blockage over each mouth keeps the global placer's cells out of it,
# while the repair and hold buffers that legalisation places may still use
# it. The mouth spans the channel and a margin either side, and reaches
# mouth_depth above the memories' top edges (and below the bottom edges of a
# pair that stands clear of the core's edge).
proc macro_box {role} {
  global block dbu
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${role}*" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $dbu}}]
    }
  }
  error "no macro $role"
}
proc mouth {x0 x1 y0 y1} {
  global block dbu mouth_density
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  $blockage setMaxDensity $mouth_density
  puts [format "channel mouth %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}
set core_box [$block getCoreArea]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
foreach {west east} {u_llr_mem0 u_llr_mem1 u_llr_mem2 u_llr_mem3 u_psum_mem0 u_psum_mem1} {
  lassign [macro_box $west] wx0 wy0 wx1 wy1
  lassign [macro_box $east] ex0 ey0 ex1 ey1
  set x0 [expr {$wx1 - $mouth_margin}]
  set x1 [expr {$ex0 + $mouth_margin}]
  mouth $x0 $x1 [expr {$wy1 + $macro_halo}] [expr {$wy1 + $macro_halo + $mouth_depth}]
  if {$wy0 - $macro_halo - $mouth_depth > $core_bottom} {
    mouth $x0 $x1 [expr {$wy0 - $macro_halo - $mouth_depth}] [expr {$wy0 - $macro_halo}]
  }
}

# LLR CHANNELS
# The global placer filled each LLR pair's channel to about 40% with lane and
# crossbar logic (5,362 cells in the first channel on the eleventh pass), and
# the two channels' mux stages were then joined by wires across u_llr_mem1
# and u_llr_mem2, where M6 is the only horizontal layer. Those squares carry
# most of the global route's overflow (runs/flow-pass12.rst). A soft blockage
# over each channel's body leaves its tracks to the memory pins, while the
# hold and repair buffers that legalisation places may still use it.
foreach {west east} {u_llr_mem0 u_llr_mem1 u_llr_mem2 u_llr_mem3} {
  lassign [macro_box $west] wx0 wy0 wx1 wy1
  lassign [macro_box $east] ex0 ey0 ex1 ey1
  set blockage [odb::dbBlockage_create $block [expr {round(($wx1 + $macro_halo) * $dbu)}] \
    [expr {round($core_bottom * $dbu)}] [expr {round(($ex0 - $macro_halo) * $dbu)}] \
    [expr {round(($wy1 + $macro_halo) * $dbu)}]]
  $blockage setSoft
  $blockage setMaxDensity $channel_density
}

# Routability-driven placement, with timing weights at the slow corner when
# FLOW_GPL=timing. The scan flops' SI and SE pins are still open, so only
# functional paths pull on the placement. Each timing round rebuffers the
# whole netlist, which took over 54 minutes a round on the frozen netlist, so
# the flow places without them by default.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set mode routability
if {[info exists ::env(FLOW_GPL)]} {
  set mode $::env(FLOW_GPL)
}
if {$mode eq "timing"} {
  global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
} else {
  global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

global_connect
write_db $build_dir/3_1_global_place.odb
