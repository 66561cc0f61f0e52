# Timing views are written one corner per session, because with both corners
# loaded the fast view takes the slow clock-to-output delays.
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner [dict get {slow SS fast FF} $view_corner]]
set input 6_final
set timing 1
set clock_tree_built 1
source flow/setup.tcl
set views $build_dir/views
file mkdir $views

# PARASITICS
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/pucch_decoder_$view_corner.spef

# TIMING MODEL
# The SDC's driving cell would be counted into every arc of the model, so
# the inputs are taken as ideal here and the integrator's own drivers apply.
set_drive 0 [all_inputs]
write_timing_model -library_name pucch_decoder_$view_corner $views/pucch_decoder_$view_corner.lib
report_worst_slack -max
report_worst_slack -min

# ABSTRACT, NETLIST AND PINS
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pucch_decoder.lef
  write_verilog $views/pucch_decoder.v
  set pins [open $views/pucch_decoder_pins.csv w]
  puts $pins "pin,direction,layer,x_um,y_um"
  foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $pins "[$term getName],[string tolower [$term getIoType]],[[$box getTechLayer] getName],[format %.3f $x],[format %.3f $y]"
      }
    }
  }
  close $pins
}
