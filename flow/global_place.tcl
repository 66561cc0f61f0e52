set input 2_floorplan
set timing 1
source flow/setup.tcl

# Timing-driven placement at the slow corner. The scan flops' SI pins are
# still open, so only functional paths pull on the placement. CI places
# without the timing weights (FLOW_GPL=routability), because each timing
# round rebuffers the whole netlist, about 25 minutes a round at this size.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set mode timing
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
