# A 3:2 box without its top-right quarter, whose core holds the area at the
# utilization. The width steps by two sites and the height by four rows, so
# the notch corner sits on the site and row grid. Returns the width, the
# height and the core of the L in um.
proc outline_size {area} {
  global utilization aspect_ratio core_margin
  set site_width 0.054
  set row_height 0.27
  set core_needed [expr {$area / $utilization}]
  set width [expr {2 * $site_width * ceil(sqrt(2.0 * $core_needed) / (2 * $site_width))}]
  while 1 {
    set height [expr {4 * $row_height * ceil($width / $aspect_ratio / (4 * $row_height))}]
    set m $core_margin
    set core_l [expr {($width - 2*$m) * ($height/2 - 2*$m) + ($width/2 - 2*$m) * $height/2}]
    if {$core_l >= $core_needed} {
      return [list $width $height $core_l]
    }
    set width [expr {$width + 2 * $site_width}]
  }
}
