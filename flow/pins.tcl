set input 2_2_macros
source flow/setup.tcl

set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set track 0.048
set track_offset 0.012

# Places pins in the given order from one end of a span towards the other,
# on every step-th track, centred in the span. Vertical edges take M4 pins and
# horizontal edges M5 pins, each reaching pin_length into the die.
proc spread {pins edge from to} {
  global pin_pitch pin_length track track_offset width height notch_x notch_y
  set count [llength $pins]
  set span [expr {abs($to - $from)}]
  set step [expr {max(round($pin_pitch / $track), int($span / $count / $track))}]
  set pitch [expr {$step * $track}]
  if {$count * $pitch > $span} {
    error "$count pins do not fit in $span um on the $edge edge"
  }
  set direction [expr {$to > $from ? 1 : -1}]
  set first [expr {($from + $to) / 2.0 - $direction * ($count - 1) * $pitch / 2.0}]
  set half [expr {$pin_length / 2}]
  foreach pin $pins {
    set along [expr {$track_offset + $track * round(($first - $track_offset) / $track)}]
    switch $edge {
      west        { set layer M4; set location [list $half $along] }
      notch_west  { set layer M4; set location [list [expr {$notch_x - $half}] $along] }
      south       { set layer M5; set location [list $along $half] }
      notch_south { set layer M5; set location [list $along [expr {$notch_y - $half}]] }
    }
    set size [expr {$layer eq "M4" ? [list $pin_length 0.024] : [list 0.024 $pin_length]}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set first [expr {$first + $direction * $pitch}]
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

# FREE SPANS
# The antenna pins sit above the channel buffers, and the south pins west of
# the LLR row, so that no pin lands against a memory.
set west_top 0.0
set south_end $width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < 10 * $dbu} {
    set west_top [expr {max($west_top, [$box yMax] / double($dbu))}]
  }
  if {[$box yMin] < 10 * $dbu} {
    set south_end [expr {min($south_end, [$box xMin] / double($dbu))}]
  }
}

# ANTENNA STREAM
set antenna [concat {s_axis_ant_tvalid s_axis_ant_tready s_axis_ant_tlast s_axis_ant_tuser} \
  [bus s_axis_ant_tdata 63]]
spread $antenna west [expr {$height - $corner_keepout}] \
  [expr {max($notch_y, $west_top + $corner_keepout)}]

# WEIGHTS
# Both notch edges, starting next to the inner corner.
set weight_west [concat {wgt_valid wgt_last} [bus wgt_data 39 0]]
set weight_south [concat {wgt_ready} [bus wgt_data 79 40]]
set west_span [expr {([llength $weight_west] + 1) * $pin_pitch}]
set south_span [expr {([llength $weight_south] + 1) * $pin_pitch}]
spread $weight_west notch_west [expr {$notch_y + $corner_keepout}] \
  [expr {$notch_y + $corner_keepout + $west_span}]
spread $weight_south notch_south [expr {$notch_x + $corner_keepout}] \
  [expr {$notch_x + $corner_keepout + $south_span}]

# SOUTH EDGE
# APB at the west end beside its own logic, the decoded stream at the east
# end beside crc_out, clocks, resets and test between them.
set apb [concat {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr} \
  [bus apb_paddr 11] [bus apb_pwdata 31] [bus apb_prdata 31]]
set scan_high -1
while {[$block findBTerm "scan_in\[[expr {$scan_high + 1}]\]"] ne "NULL"} {
  incr scan_high
}
set test [concat {test_mode scan_en} [bus scan_in $scan_high] [bus scan_out $scan_high]]
set core {clk rst_n}
set decoded [concat {m_axis_dec_tready m_axis_dec_tvalid m_axis_dec_tlast} [bus m_axis_dec_tdata 31]]
spread [concat $apb $test $core $decoded] south $corner_keepout [expr {$south_end - $corner_keepout}]

# Every port must have been placed by the lists above.
set missing {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$term getName]
  }
}
if {[llength $missing]} {
  error "ports left unplaced: $missing"
}

write_db $build_dir/2_3_pins.odb
