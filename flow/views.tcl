# Timing views are written one corner per session, because with both corners
# loaded the fast view takes the slow clock-to-output delays.
set view_corner $::env(VIEW_CORNER)
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corners [list $view_corner [dict get {slow SS fast FF} $view_corner]]
set input 6_final
set timing 1
set clock_tree_built 1
set flow_sdc ""
source flow/setup.tcl
set views $build_dir/views
file mkdir $views

# PARASITICS
# The routed wires are extracted and read back, so the models and the port
# budgets are timed on the same parasitics as the SPEF handed over.
set spef $views/pucch_decoder_$view_corner.spef
if {$view_mode eq "func"} {
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# The sign-off mode's SDC, without the flow's bound on the test inputs. The
# copy handed over has every budget resolved, so it stands alone.
read_sdc constraints/$view_mode.sdc
if {$view_corner eq "slow"} {
  write_sdc -no_timestamp $views/pucch_decoder_$view_mode.sdc
}
if {$view_mode ne "func"} {
  exit
}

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
