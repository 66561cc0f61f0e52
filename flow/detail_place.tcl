set input 3_3_repair
set timing 1
source flow/setup.tcl

# The wire-length repair puts buffers along a net's straight path, over the
# memories too, up to 45 um from the nearest row, so legalisation may move a
# cell that far. The bound is in microns.
detailed_placement -max_displacement {45 45}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
global_connect
write_db $build_dir/3_place.odb
