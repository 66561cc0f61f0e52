set input 3_2_scan_stitch
set timing 1
source flow/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# PORTS
# Every switching port gets its own buffer beside the pin.
buffer_ports -inputs -outputs

# ELECTRICAL
repair_design -max_wire_length $max_wire_length

# SETUP
# Setup at the slow corner with the scan flops and clock gates in place. Hold
# waits for the clock tree.
# The repairer ends a call once its moves stop gaining on the worst
# endpoints, and a new call starts again from the new slacks. On the seventh
# pass the first call ended at -137 ps, a second one on the same database
# reached -3.6 ps, and a third with the last-gasp moves +0.04 ps, for 4 um2
# more area, most of it threshold-voltage swaps (runs/flow-pass7.rst).
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes $repair_passes
repair_timing -setup -skip_last_gasp -max_passes $repair_passes
repair_timing -setup -max_passes $repair_passes

report_worst_slack -max
report_tns
report_design_area
global_connect
write_db $build_dir/3_3_repair.odb
