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
