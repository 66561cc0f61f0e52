set input 5_2_route
source flow/setup.tcl

# FILL
# Decaps first by area, then plain fillers for the gaps that are left.
filler_placement $fill_cells
check_placement -verbose
global_connect

# VIEWS
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
