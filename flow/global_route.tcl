# FLOW_GRT_RESUME=1 starts from the database that this stage writes before
# its repairs (5_1_grt_unrepaired), so that the repairs can run again
# without routing the design again.
set grt_resume 0
if {[info exists ::env(FLOW_GRT_RESUME)]} {
  set grt_resume $::env(FLOW_GRT_RESUME)
}
set input 4_cts
if {$grt_resume} {
  set input 5_1_grt_unrepaired
}
set timing 1
set clock_tree_built 1
source flow/setup.tcl

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# Overflow is reported rather than fatal, so that the congestion map and the
# database of a crowded run can be read. FLOW_GRT_ITERATIONS bounds the
# congestion rounds for a pass that must reach detailed routing in a given
# time: on the seventh pass each round took about six minutes.
if {[info exists ::env(FLOW_GRT_ITERATIONS)]} {
  set route_congestion_iterations $::env(FLOW_GRT_ITERATIONS)
}
if {!$grt_resume} {
  pin_access
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/congestion.rpt
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The database before repair is kept, so that a repair that runs long can
# be stopped and the routing read.
if {!$grt_resume} {
  global_connect
  write_db $build_dir/5_1_grt_unrepaired.odb
}

# REPAIR
# FLOW_GRT_REPAIR=0 leaves the repairs at global route out. repair_design
# runs on the global routes' parasitics as a whole, as the stock flow does;
# only the nets that legalisation moves are routed again.
# FLOW_GRT_REPAIR=hold runs the hold repair alone: on the twelfth pass
# repair_design here added 1,263 buffers, raised the overflow from 1,114 to
# 1,547 and gained nothing in setup (runs/flow-pass12.rst), while the routed
# eleventh pass, which had no repair here, missed hold by up to 246 ps.
set grt_repair 1
if {[info exists ::env(FLOW_GRT_REPAIR)]} {
  set grt_repair $::env(FLOW_GRT_REPAIR)
}
if {$grt_repair == 1} {
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  if {$late_repair_passes > 0} {
    repair_timing -setup -skip_last_gasp -max_passes $late_repair_passes -verbose
  }
}
if {$grt_repair == 1 || $grt_repair eq "hold"} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/congestion_repair.rpt
}

# A resumed stage routes the whole design again once its repairs are done.
# Its incremental routes see only the nets that they take up: read from the
# database in a new session, the other nets' routes add no demand to the
# router's grid (2.5% usage reported after repair_design on the fifteenth
# pass, against 39% in the session that routed the design), so the overflow
# that they report is not the design's.
if {$grt_resume} {
  pin_access
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/congestion_resume.rpt
}

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
global_connect
write_db $build_dir/5_1_grt.odb
