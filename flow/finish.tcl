set input 5_2_route
source flow/setup.tcl

# FILL
# Decaps first by area, then plain fillers for the gaps that are left.
filler_placement $fill_cells
check_placement -verbose
global_connect

# NET NAMES
# A constant net that once fed a scan output keeps the port's name after
# the stitch moves the port to the chain, and the written netlist then ties
# the port itself. Such a net takes a name of its own.
foreach term [$block getBTerms] {
  set net [$block findNet [$term getName]]
  if {$net ne "NULL" && $net ne [$term getNet]} {
    $net rename "[$term getName]_internal"
    puts "net [$term getName] renamed, it does not reach its port"
  }
}

# VIEWS
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
