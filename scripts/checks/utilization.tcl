source scripts/checks/common.tcl

# OUTLINE
# The die must be the L: a 3:2 box whose top-right quarter is cut away.
set misses {}
set expected [lsort -unique [list [list 0 0] [list $width 0] [list $width $notch_y] \
  [list $notch_x $notch_y] [list $notch_x $height] [list 0 $height]]]
set points [lsort -unique [polygon_points [$block getDieAreaPolygon]]]
if {$points ne $expected} {
  lappend misses "die corners $points are not the L's $expected"
}
set ratio [expr {double($width) / $height}]
if {abs($ratio - $aspect_ratio) > 0.01} {
  lappend misses [format "bounding box ratio %.3f, not %.2f" $ratio $aspect_ratio]
}

# AREA
# 52% is the starting figure that fixed the L at RTL freeze. The outline must
# be the smallest L that holds the area measured then at that figure, so it
# cannot grow with a later netlist. The netlist's own share of the core is
# reported beside it. Taps, end caps and fill are physical only and left out.
set core 0.0
set core_points [polygon_points [$block getCoreAreaPolygon]]
set count [llength $core_points]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $core_points $i] ax ay
  lassign [lindex $core_points [expr {($i + 1) % $count}]] bx by
  set core [expr {$core + [um $ax] * [um $by] - [um $bx] * [um $ay]}]
}
set core [expr {abs($core) / 2}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$frozen_area_um2 eq ""} {
  puts "FAIL utilization: no frozen area in flow/settings.tcl"
  exit 1
}
set frozen_percent [expr {100.0 * $frozen_area_um2 / $core}]
if {$frozen_percent > 100.0 * $utilization} {
  lappend misses [format "the frozen area fills %.2f%% of the core, over %.0f%%" $frozen_percent \
    [expr {100.0 * $utilization}]]
}
source flow/outline.tcl
lassign [outline_size $frozen_area_um2] frozen_width frozen_height
if {abs([um $width] - $frozen_width) > 0.001 || abs([um $height] - $frozen_height) > 0.001} {
  lappend misses [format "outline %.3f x %.3f um is not the frozen %.3f x %.3f um" [um $width] \
    [um $height] $frozen_width $frozen_height]
}
set percent [expr {100.0 * $area / $core}]
finish utilization $misses [format "outline %.3f x %.3f um from the frozen %.1f um2 at %.2f%%; the netlist fills %.2f%% (%.0f of %.0f um2 in the L's core)" \
  [um $width] [um $height] $frozen_area_um2 $frozen_percent $percent $area $core]
