set input 2_1_floorplan
source flow/setup.tcl

# The wrapper's path names each memory, whatever hierarchy prefix synthesis
# gives it, and the master checks that the path picked the right kind.
proc find_macro {master role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${role}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in $role, found [llength $found]"
  }
  return [lindex $found 0]
}

# place_macro snaps the height to the M4 pitch from the core's bottom edge, so
# round down first to stay inside the core.
proc place {inst x y orient} {
  global core_margin
  set y [expr {$core_margin + 0.048 * floor(($y - $core_margin) / 0.048 + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "%-12s %-18s %8.3f %8.3f %s" [lindex [split [$inst getName] ./] end-1] \
    [[$inst getMaster] getName] $x $y $orient]
}

# CORE EDGES
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set left $core_margin
set bottom $core_margin
set right [expr {$width - $core_margin}]
set lower_top [expr {$height / 2 - $core_margin}]

set llr_width 33.25
set llr_height 46.8
set psum_width 8.36
set psum_height 33.6
set hist_width 16.72
set hist_height 84.0

# LLR ROW
# Two mirrored pairs along the south edge, each pair's pins facing its own
# channel. The first pair's channel is centred on the inner corner, under the
# lanes, so the row reaches west past the corner. It moves west only where
# the lower arm is too short for it.
# The row ends where the partial-sum pair's halo begins.
set psum1_x [expr {$right - $psum_width}]
set psum0_x [expr {$psum1_x - $psum_channel - $psum_width}]
set row_width [expr {4 * $llr_width + 2 * $llr_channel + $llr_pair_gap}]
set llr0_x [expr {$width / 2 - $llr_channel / 2 - $llr_width}]
set llr0_x [expr {min($llr0_x, $psum0_x - 2 * $macro_halo - $row_width)}]
set llr1_x [expr {$llr0_x + $llr_width + $llr_channel}]
set llr2_x [expr {$llr1_x + $llr_width + $llr_pair_gap}]
set llr3_x [expr {$llr2_x + $llr_width + $llr_channel}]
place [find_macro fakeram7_64x256 u_llr_mem0] $llr0_x $bottom MY
place [find_macro fakeram7_64x256 u_llr_mem1] $llr1_x $bottom R0
place [find_macro fakeram7_64x256 u_llr_mem2] $llr2_x $bottom MY
place [find_macro fakeram7_64x256 u_llr_mem3] $llr3_x $bottom R0

# PARTIAL SUMS
# Side by side against the east edge, beyond the east end of the LLR row, pins
# facing one shared channel. The pair stands halfway up the lower arm, so the
# channel opens both north and south, and its blockage no longer cuts the
# horizontal tracks that the lanes and the LLR read data cross.
set psum_y [expr {($bottom + $lower_top - $psum_height) / 2}]
if {$psum0_x - $macro_halo < $llr3_x + $llr_width + $macro_halo - 1e-6} {
  error "partial-sum pair overlaps the LLR row's halo"
}
place [find_macro fakeregfile_128x64 u_psum_mem0] $psum0_x $psum_y MY
place [find_macro fakeregfile_128x64 u_psum_mem1] $psum1_x $psum_y R0

# HISTORY
# Upright in the north-east corner of the upper arm, against the notch, pins
# facing west. West of the LLR row its 84 um stood across the lower arm's
# band, and about 1,350 nets of the polar decoder with pins on both sides of
# it had only M6 to cross it on (runs/flow-pass16.rst).
set hist_x [expr {$width / 2 - $core_margin - $hist_width}]
set hist_y [expr {$height - $core_margin - $hist_height}]
place [find_macro fakeram_256x128 u_hist_mem] $hist_x $hist_y R0

# CHANNEL BUFFERS
# Against the west edge above the APB and crossing logic, pins facing rate
# recovery and the inverse DFT.
set buf1_y [expr {$bottom + $apb_band}]
set buf0_y [expr {$buf1_y + $llr_height + $chan_buf_gap}]
place [find_macro fakeram7_64x256 u_chan_buf1] $left $buf1_y MY
place [find_macro fakeram7_64x256 u_chan_buf0] $left $buf0_y MY

# HALOS
# A placement blockage over each macro and its halo keeps the global placer
# from piling cells against the memory pins, where no row is left.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ROWS AND TAPS
# Rows are cut round every macro by the halo, which keeps cells off the
# memory pins, and each remaining row gets taps and end caps.
set tap TAPCELL_ASAP7_75t_L
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

write_db $build_dir/2_2_macros.odb
