set input 5_1_grt
source flow/setup.tcl

# ROUTE
# The seed and thread count are fixed, so a rerun gives the same wires.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $route_iterations \
  -or_seed 1 -verbose 1

# ANTENNAS
# The kit's technology LEF gives no antenna rules, so this check has nothing
# to measure and no diode is inserted. The report is kept to show it.
check_antennas -report_file $build_dir/reports/antenna.rpt

global_connect
write_db $build_dir/5_2_route.odb
