set input 1_synth
source flow/setup.tcl

# DESIGN AREA
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "cell and macro area $area um2"
if {$frozen_area_um2 ne ""} {
  set area $frozen_area_um2
  puts "outline sized from the frozen area $area um2"
}

# OUTLINE
source flow/outline.tcl
lassign [outline_size $area] width height core_l
set m $core_margin
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um, core %.1f um2" \
  $width $height $notch_x $notch_y $core_l]

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] \
  $m [expr {$height - $m}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH
# The notch belongs to the estimator's memory. Nothing is placed or routed
# there, even where a tool works on the die's bounding box.
set x0 [expr {round($notch_x * $dbu)}]
set y0 [expr {round($notch_y * $dbu)}]
set x1 [expr {round($width * $dbu)}]
set y1 [expr {round($height * $dbu)}]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}

# SUPPLY NETS
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/2_1_floorplan.odb
