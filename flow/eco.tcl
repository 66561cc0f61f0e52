set input 5_2_route
set timing 1
set clock_tree_built 1
set flow_sdc ""
source flow/setup.tcl

# ECO ON THE ROUTED DATABASE (not a stage of the make flow)
# On its trial on the sixteenth pass the repairs and the incremental global
# route ran, but the detailed router's first round then reported 5.5 million
# violations half way through, as on the eleventh pass, and was stopped
# (runs/flow-pass16.rst). Which step breaks the routed wires is not known: a
# detailed route of the same database in a new session without the repairs
# kept its wires, and an incremental global route with no change left every
# net's guides in place.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# PARASITICS
# The routed wires are extracted with the kit's rules and read back, so the
# repairs see the routes that sign-off times. Port budgets count from the
# registers' mean clock arrival, so the SDC is read after the parasitics.
define_process_corner -ext_model_index 0 rcx
proc eco_extract {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
  read_sdc constraints/pucch_decoder.sdc
  set_propagated_clock [all_clocks]
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

eco_extract 5_3_eco_before
eco_report "before repair"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Every tie load shared one TIEHIx1 on the sixteenth pass, whose net across
# the die read 7.1 ns of slew at sign-off, so each load gets a tie cell of its
# own beside it.
set tie_separation 1.0                ;# um, tie cell to its load
global_route -start_incremental
repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
repair_design
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement {45 45}

# ROUTES TO REDO
# Nets on a cell that is new, resized or moved lose their wires. The scan
# enable nets lose theirs too: in a new session the router found no access
# point for some SE pins of routed flops (DRT-1231).
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now [list $master [$inst getLocation]]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne $now}]
  incr changed $moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$moved || ([string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE")} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO cells new, resized or moved: $changed; nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/congestion_eco.rpt

# ROUTE
# A pin that still finds no access point stops the router. Its net loses its
# wires and the router starts again; the pin is read from this stage's log,
# since the error carries only its code.
set eco_route_iterations 10
set stage_log [expr {[info exists ::env(FLOW_STAGE_LOG)] ? $::env(FLOW_STAGE_LOG) : "build/flow/logs/eco.log"}]
set seen 0
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $eco_route_iterations \
    -or_seed 1 -verbose 1} message]} break
  if {$attempt >= 4} {
    error "ECO detailed route stopped $attempt times: $message"
  }
  set channel [open $stage_log]
  set found [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set pins [lmap {all pin} [lrange $found [expr {2 * $seen}] end] {set pin}]
  set seen [expr {[llength $found] / 2}]
  if {![llength $pins]} {
    error "ECO detailed route stopped: $message"
  }
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm $term] getNet]
    puts "ECO route again without the wires of [$net getName] ($pin)"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
check_antennas -report_file $build_dir/reports/eco_antenna.rpt
global_connect

eco_extract 5_3_eco
eco_report "after repair"
report_design_area
write_db $build_dir/5_3_eco.odb
