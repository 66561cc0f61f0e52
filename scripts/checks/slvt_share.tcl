source scripts/checks/common.tcl

# SLVT cells over all logic cells. Taps, end caps, fillers and decaps are
# left out, since the final database holds about 260,000 of them.
set limit 35.0
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set misses {}
if {!$total} {
  lappend misses "no standard cell found"
}
if {$share > $limit} {
  lappend misses [format "SLVT is %.1f%% of cells, over %.0f%%" $share $limit]
}
finish slvt_share $misses [format "%.1f%% SLVT (LVT %d, RVT %d, SLVT %d)" $share \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
