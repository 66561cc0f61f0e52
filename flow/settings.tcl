# OUTLINE
set utilization 0.52
set aspect_ratio 1.5
set core_margin 2.16
# Cell and macro area that sizes the L, measured on the synthesized netlist at
# RTL freeze (31,254.6 um2, a 353.160 x 236.520 um box). The outline is fixed
# there and does not follow the netlist.
set frozen_area_um2 31254.6

# MACROS
set macro_halo 2.16                 ;# keep-out for cells round every macro
# Each LLR pair's 1,042 pins leave through its shared channel. At 20 um the
# channel's vertical tracks on M3, M5 and M7 barely outnumber them: the fifth
# pass left 4,300 routing violations at the first pair's channel, and global
# routing of the sixth pass's placement, with the lower layers derated by a
# quarter, overflowed by up to 774 in each 20 um square of it
# (runs/flow-pass7.rst). At 30 um, two thirds of those tracks carry the pins.
set llr_channel 30.0                ;# shared pin channel of each LLR pair
set llr_pair_gap 4.32               ;# between the two LLR pairs, no pins
set psum_channel 12.0               ;# shared pin channel of the partial-sum pair
set apb_band 28.0                   ;# logic below the channel buffers
set chan_buf_gap 6.48               ;# between the two channel buffers

# PINS
set pin_pitch 0.48                  ;# ten routing tracks on M4 and M5
set pin_length 0.192
set corner_keepout 4.8

# POWER
set bump_pitch 50.0
set bump_pad 16.0

# PLACEMENT
set place_density 0.65
set mouth_margin 6.0                ;# um either side of a memory pair's channel
set mouth_depth 12.0                ;# um of soft blockage beyond the memories' edge
set mouth_density 40.0              ;# percent of a mouth's sites that the global placer may fill
if {[info exists ::env(FLOW_MOUTH_DENSITY)]} {
  set mouth_density $::env(FLOW_MOUTH_DENSITY)
}
set channel_density 25.0            ;# percent of an LLR channel's sites that the global placer may fill
if {[info exists ::env(FLOW_CHANNEL_DENSITY)]} {
  set channel_density $::env(FLOW_CHANNEL_DENSITY)
}
set tap_distance 25

# SCAN
set scan_fanout 24                  ;# loads of each scan_en tree buffer
set scan_buffer BUFx4_ASAP7_75t_L
set scan_hop_limit 30.0             ;# um, longest SI wire left on a functional net
set scan_hop_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE
set gate_fanout 250                 ;# sinks of one clock gate before it is cloned
set gate_span 40.0                  ;# um, widest sink spread of one clock gate
# The tree's buffers and gate clones are SLVT: with LVT ones core_clk reached
# its registers and memories at up to 388 ps on the ninth pass's placement,
# against 350 (runs/flow-pass10.rst).
set gate_cell ICGx2_ASAP7_75t_SL
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set macro_clock_lead 25.0           ;# ps, memory clock ahead of its registers' mean
set macro_clock_reach 60.0          ;# um, farthest tap driver from a memory clock pin
set macro_clock_tolerance 20.0      ;# ps, tap error that widens the reach
set enable_fanout 16                 ;# gate enables behind one buffer of an enable tree
set enable_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trim_tolerance 12.0              ;# ps, half a delay buffer
set hold_margin 10                  ;# ps, over the SDC's 8 ps uncertainty
set hold_buffer_percent 20

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# The global router's capacity is derated layer by layer. With a tenth on
# every layer, the fifth pass routed globally without overflow, yet detailed
# routing left 19,347 violations, 17,000 of them on M2 to M4 above the LLR
# row (runs/flow-pass5.rst): the global router's model of the lower layers
# was too generous for this density. The lower layers, which also serve the
# cells' pin access, are derated most, as in the platform's own setting of a
# quarter; the upper layers keep more of their tracks, so that long wires move
# up. M6 keeps all of its tracks: it is the only horizontal layer over the
# memories and the widest one above the lanes' band, where lane nets detoured
# for horizontal room, and at 0.15 the sixteenth pass's first route read
# -547.3 ps and 51 overflow against -330.9 ps and 5 with none
# (runs/flow-pass16.rst). The derating is set at global route only, so that the placer does not
# inflate cells by it. The router gets the stock fifty congestion rounds,
# which removed the fourth pass's local overflow at the memories' channels
# (runs/flow-pass5.rst). The detailed router stops after a bounded number of
# rounds, so that the stage ends and the violations that are left can be
# read.
set route_adjustments {M2 0.30 M3 0.25 M4 0.25 M5 0.15 M6 0.0 M7 0.15}
set route_congestion_iterations 50
set route_iterations 5
# FLOW_ROUTE_ITERATIONS sets the detailed router's rounds for a first pass
# that must end in a given time.
if {[info exists ::env(FLOW_ROUTE_ITERATIONS)]} {
  set route_iterations $::env(FLOW_ROUTE_ITERATIONS)
}

# FILL
# The placer fills each threshold voltage's gaps with that flavour's own
# cells (DPL-0050 with the LVT set alone).
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# REPAIR
set repair_passes 200
# Longest unbuffered wire that repair_design leaves at placement. The LLR read
# data of the twelfth pass reached eight lanes over about 250 um, and their
# global routes came out 2.6 times the placement's estimate, so a wire that
# placement timed as fast took 1.4 ns routed (runs/flow-pass12.rst).
set max_wire_length 80
# Setup passes after the tree and at global route. FLOW_LATE_REPAIR=0 skips
# them, for a pass through the routing stages while the RTL's long paths are
# still being reworked.
set late_repair_passes 50
if {[info exists ::env(FLOW_LATE_REPAIR)]} {
  set late_repair_passes $::env(FLOW_LATE_REPAIR)
}
