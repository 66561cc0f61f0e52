if {![info exists sdc_mode]} {
  set sdc_mode func
}

# CLOCKS
set core_period [expr {$sdc_mode eq "shift" ? 10000.0 : 1111.0}]
set apb_period 10000.0

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories ship one typical Liberty view, so they carry a wider derate
# that stands in for the missing slow and fast views.
foreach memory {fakeram7_64x256 fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set apb_clock [at_mean_arrival apb_clk]

set antenna_in [get_ports {s_axis_ant_tdata[*] s_axis_ant_tvalid s_axis_ant_tlast s_axis_ant_tuser}]
set antenna_out [get_ports s_axis_ant_tready]
set weight_in [get_ports {wgt_data[*] wgt_valid wgt_last}]
set weight_out [get_ports wgt_ready]
set decoded_in [get_ports m_axis_dec_tready]
set decoded_out [get_ports {m_axis_dec_tdata[*] m_axis_dec_tvalid m_axis_dec_tlast}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# The last chain shifts on apb_pclk and every other chain on clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_in [get_ports {scan_in[15]}]
set apb_scan_out [get_ports {scan_out[15]}]
set test_in [get_ports {scan_en test_mode}]

if {$sdc_mode eq "shift"} {
  # SHIFT PORTS
  set core_budget [expr {0.4 * $core_period}]
  set apb_budget [expr {0.4 * $apb_period}]
  set core_in [concat $antenna_in $weight_in $decoded_in $core_scan_in [get_ports rst_n]]
  set core_out [concat $antenna_out $weight_out $decoded_out $core_scan_out]
  set apb_all_in [concat $apb_in $apb_scan_in [get_ports apb_presetn]]
  set apb_all_out [concat $apb_out $apb_scan_out]

  set_input_delay {*}$core_clock -max $core_budget $core_in
  set_input_delay {*}$core_clock -min 0 $core_in
  set_output_delay {*}$core_clock -max $core_budget $core_out
  set_output_delay {*}$core_clock -min 0 $core_out
  set_input_delay {*}$apb_clock -max $apb_budget $apb_all_in
  set_input_delay {*}$apb_clock -min 0 $apb_all_in
  set_output_delay {*}$apb_clock -max $apb_budget $apb_all_out
  set_output_delay {*}$apb_clock -min 0 $apb_all_out
} else {
  # ANTENNA STREAM
  set_input_delay {*}$core_clock -max 610 $antenna_in
  set_input_delay {*}$core_clock -min 0 $antenna_in
  set_output_delay {*}$core_clock -max 610 $antenna_out
  set_output_delay {*}$core_clock -min 0 $antenna_out

  # WEIGHTS
  set_input_delay {*}$core_clock -max 390 $weight_in
  set_input_delay {*}$core_clock -min 0 $weight_in
  set_output_delay {*}$core_clock -max 390 $weight_out
  set_output_delay {*}$core_clock -min 0 $weight_out

  # DECODED STREAM
  set_input_delay {*}$core_clock -max 500 $decoded_in
  set_input_delay {*}$core_clock -min 0 $decoded_in
  set_output_delay {*}$core_clock -max 500 $decoded_out
  set_output_delay {*}$core_clock -min 0 $decoded_out

  # APB
  set_input_delay {*}$apb_clock -max 4000 $apb_in
  set_input_delay {*}$apb_clock -min 0 $apb_in
  set_output_delay {*}$apb_clock -max 4000 $apb_out
  set_output_delay {*}$apb_clock -min 0 $apb_out

  # SCAN PORTS
  set core_budget [expr {0.4 * $core_period}]
  set apb_budget [expr {0.4 * $apb_period}]
  set_input_delay {*}$core_clock -max $core_budget $core_scan_in
  set_input_delay {*}$core_clock -min 0 $core_scan_in
  set_output_delay {*}$core_clock -max $core_budget $core_scan_out
  set_output_delay {*}$core_clock -min 0 $core_scan_out
  set_input_delay {*}$apb_clock -max $apb_budget $apb_scan_in
  set_input_delay {*}$apb_clock -min 0 $apb_scan_in
  set_output_delay {*}$apb_clock -max $apb_budget $apb_scan_out
  set_output_delay {*}$apb_clock -min 0 $apb_scan_out

  # RESETS
  # The raw resets only enter the reset_sync wrappers, whose flops assert
  # asynchronously and release through two stages, so they are bounded to
  # one period of their own clock and have no hold requirement.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
  set_false_path -hold -from [get_ports apb_presetn]
}

# TEST CONTROLS
# scan_en and test_mode are timed against the core clock. Their paths into
# the APB registers then fall under the crossing bound below.
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $test_in
set_input_delay {*}$core_clock -min 0 $test_in

# The flow times this SDC alone, with the test controls left free, so that
# shift paths get hold repair. scan_en and test_mode change only in shift,
# where the clocks run at 10 ns, and the functional mode's SDC holds both at
# 0. In the flow their paths get nine core periods, into the APB registers
# too, and hold stays on the launching edge. The sign-off modes leave this
# out.
if {$sdc_mode eq "func" && [info exists flow_timing]} {
  set_max_delay [expr {9 * $core_period}] -from $test_in
}

# CROSSINGS
# Every path between the two clocks ends on a sync_2ff first stage or on
# handshake data that is held until its request has been synchronised, so the
# delay is bounded to one core period and hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
