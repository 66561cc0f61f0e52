set input 2_floorplan
set timing 1
source flow/setup.tcl

# SYNTHESIS BUFFERS
# ABC's fanout buffers are sized without wires and often come as chains of
# ten-load stages, fifteen deep on one inverse DFT path. They are removed
# here, so that repair_design buffers each net again from its placement.
remove_buffers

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
