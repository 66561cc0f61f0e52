# REGISTER ARRAYS
# Yosys infers a memory from every unpacked array, and memory_share then
# widens some of them (the combiner's 16 x 80 weight ring became 2 x 640),
# so that the flops were named after words that the RTL does not have and
# the sign-off RTL check could not pair 4,864 of its registers
# (runs/signoff-pass5.rst). The arrays are mapped to flops straight after
# flattening, as each word of the RTL, before the coarse passes run.
proc synth {args} {
  set index [lsearch -exact $args -run]
  if {$index < 0 || [lindex $args $index+1] ne ":fine"} {
    yosys synth {*}$args
    return
  }
  yosys synth {*}[lreplace $args $index $index+1 -run :coarse]
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys memory_collect
  yosys memory_map
  yosys synth {*}[lreplace $args $index $index+1 -run coarse:fine]
}

# CLOCK GATING
# The kit has no enable flop, so each enabled register bit would cost a
# multiplexer. Groups of eight or more bits on one enable get an ICG instead,
# inserted just ahead of flop mapping. Their SE pins are tied low here and
# joined to scan_en after the floorplan, with the scan flops.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
