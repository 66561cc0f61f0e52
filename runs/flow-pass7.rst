Seventh pass: the survivor sort on a wider LLR row, channel mouths, per-layer derating
=====================================================================================

The seventh pass takes the survivor sort (``runs/rtl-polar-sort.rst``) into the layout, with the
outline sized again for it, and changes the floorplan, the placement and the global route where the
fifth pass's detailed routing and a global-route probe of the sixth pass's placement showed
congestion. It also hangs the memories' clock pins a tree stage earlier. The RTL is that of commit
d5b6cb8, the survivor sort on top of the pipeline enable pair of the sixth pass. All stages ran on 8
threads (4 for the tree) beside the whole sign-off run of the fifth pass (``-j 2``).

RTL and outline
---------------

Synthesis gave 170,461 cells and 32,093.4 um2, against 168,175 cells and 31,863.7 um2 without the
sort. The floorplan step measures 32,365.5 um2 of cells and macros, which put the old outline at
52.31%, so ``frozen_area_um2`` now holds that figure. The L is 359.640 x 240.840 um with a core of
62,386.4 um2, 51.88% used (``doc/spec.rst``, Area and outline). The bench passes on this RTL: 14 of
14 items, ``polar1024_cycles`` 4,090, ``rm_cycles`` 45, 56 s on the loaded machine. The power grid
estimate on the new outline reads 0.90% on VDD and 0.66% on VSS, and the bump points in
``signoff/pucch_decoder.bumps.toml`` were written again by ``make bumps``.

Global-route probe of the sixth pass
------------------------------------

The fifth pass routed globally without overflow at a derating of a tenth, yet detailed routing left
19,347 violations. We routed the sixth pass's stitched placement (before repair) globally for ten
rounds with the lower layers derated as the platform does (M2 0.30, M3 and M4 0.25, M5 to M7 0.15),
to see where the router's model runs short. It left 4,717 overflow, 3,868 of it in these 20 um
squares (x across, y up, in um)::

    y \ x   160  180  200  220  240  260  280
    120       .   35   50    .    .    .    .
    100       .   51  131  149   67   87    .
     80       .    1  154  208  112  113    .
     60       .    .  147  186  120  129    .
     40       .   29  419   85   48  102   14
     20       .   17  722   44   15  234   15
      0       .    1  774   65    5  325    5

The columns at x = 180 and 240 are the two LLR pairs' pin channels: each pair's 1,042 nets leave a
20 um channel through its north end, on about 1,040 vertical tracks of M3, M5 and M7. The band above
them is the lanes' logic.

Changes
-------

* LLR pin channels of 30 um instead of 20 (``llr_channel``). The row ends at the partial-sum pair's
  halo, so the first channel's centre sits 4.45 um west of the inner corner (``doc/floorplan.rst``).
* A soft blockage over each pair's channel mouth (the channel and 6 um either side, 12 um deep past
  the memories' halo; both ends of the partial-sum channel), in which the global placer may fill at
  most 40% of the sites. Legalisation ignores it, so repair and hold buffers may still go there.
* Global routing derates each layer on its own: M2 0.30, M3 and M4 0.25, M5 to M7 0.15, set at
  global route only.
* The memories' clock pins hang one tree stage above the nearest leaf (``macro_clock_lead_stages``).

Global placement
----------------

A soft blockage that the placer may not fill at all sealed each LLR channel: its only open end was
the blocked mouth. Global placement then diverged in its last hundred iterations, and the wire
length rose from 1.31 to 2.37 m; ``repair_design`` then inserted 12,832 buffers and started
``repair_timing`` at -790 ps. That placement was dropped. With the mouths open to 40% of their sites,
and with no mouth at all, the placer converged as before:

================================= ============== ============== ==============
Figure                            Mouth 0%       Mouth 40%      No mouth
================================= ============== ============== ==============
iterations                        1,736          1,317          1,893
half-perimeter wire length        2.366 m        1.287 m        1.275 m
minimum feasible density          0.62           0.61           0.60
================================= ============== ============== ==============

The pass goes on with the mouths at 40%.

Global-route probe of this placement
------------------------------------

The same ten-round probe on this pass's stitched placement left 3,184 overflow, against 4,717 (M2 379,
M4 1,295, M6 1,420; M3, M5 and M7 under 60 each)::

    y \ x   160  180  200  220  240  260  280
    120      27   34    .    .    .    .    .
    100      12   48   82   43   49    .    .
     80       .   49  155   49   94    .    .
     60       .   30  141   39   92    .    .
     40       .  296   66   29   61   30    2
     20       .  577   39    .  204   40    2
      0       .  505   46    .  285   42    .

The band above the row fell by about a third. The first pair's channel (x = 160 to 190 um) still
overflows, on the horizontal layers, in the 20 um column that holds ``u_llr_mem1``'s pin edge and
the channel's east half; ``u_llr_mem0``'s pin edge, in the column to its west, shows none. The
second pair shows the same at ``u_llr_mem2``'s pin edge.

Placement
---------

The repair stage inserted 12,832 buffers on the diverged placement; on the converged one it fixed
5,285 slew and 296 capacitance misses with 8,386 buffers and 2,511 resized cells (+6.3% area), then
started ``repair_timing`` at -610 ps with 2,669 endpoints missing (sixth pass: -560 ps, 2,926).
That call ended after 1,300 moves with ``RSZ-0062`` at -134 ps, and the stage at -137 ps and
-46.1 ns with 935 endpoints missing, in 2,175 s. The sixth pass's call had run 4,300 moves to
-96 ps.

Its path report (``PROBE_INPUT=3_place``) grouped the 924 missing endpoints: the decoder's state to
the pointer tables (107, -130 ps), the inverse DFT to its cache (68, -137 ps), lane-internal paths
(-129 ps), and the decoder to the partial-sum memories (-118 ps). The worst path, from
``u_deprecoder.in_fill[1]`` to the cache's ``lane_select[8]``, passes 16 cells behind an SDFHx1 that
drives 24.5 fF with 186 ps.

Two more calls of ``repair_timing`` on that database, the first without and the second with the
last-gasp moves, took it to -3.6 ps and then to +0.04 ps with no endpoint missing, for 4 um2 more
area: 847 and 4 cells resized, 707 of them to another threshold voltage, 51 buffers inserted. The
repair stage now makes three calls in that order (``flow/repair.tcl``), and the pass was placed
again with it:

================================== ======================= =======================
Figure                             Sixth pass              Seventh pass
================================== ======================= =======================
cells, area in synthesis           168,175, 31,863.7 um2   170,461, 32,093.4 um2
utilization of the L               51.94%                  51.88%
``repair_design``                  8,041 buffers           8,386 buffers
WNS, TNS before ``repair_timing``  -560 ps, -430 ns        -610 ps, -416 ns
``repair_timing`` calls            one                     three: -134 ps (935 endpoints),
                                                           -9.3 ps (23), -7.5 ps (3)
placed WNS, TNS (ideal clocks)     -96 ps, -18.2 ns        -13.4 ps, -0.11 ns
area after placement               34,839 um2              35,130 um2
repair stage time                  6,142 s (4 threads)     4,954 s (8 threads)
SLVT at scan stitch                5.5%                    7.8%
================================== ======================= =======================

The placed figures are those of the detailed placement stage, after legalisation; the repair stage
itself ended at -7.5 ps and -10.9 ps. The floorplan and scan checks pass on the stitched placement:
utilization 51.88%, no cell in the notch or a halo, pins on their edges, 16 chains of at most 1,319
flops, SLVT 7.8%, and both SDCs constrain every endpoint.

Clock tree
----------

The tree stage on the first placement read -430 ps after the tree, against -137 ps placed. The
worst path started at a lane register, ``g_lane[6].u_lane.node_out[2][0]``, whose SDFHx1 took 300 ps
to drive 59.7 fF: the tree stage's scan reordering had hung on its QN the SI pin of a register of the
inverse DFT's twiddle ROM, 290 um to the west, at the end of a chain's nearest-neighbour tour over
its leaves. Placed, the same pin had driven an SI pin 2 um away. Every SI pin farther than 30 um
from the register that drives it now gets a BUFx2 beside that register (``scan_hop_limit``), so
the long wire hangs off a net of its own. On the same placement that took 43 hops, and the tree read
-217 ps and -115.5 ns.

On this pass's repaired placement the tree stage (``FLOW_LATE_REPAIR=0``, 8 threads, 899 s) made
319 gate clones, trimmed 106 of 439 delay buffers, buffered 44 scan hops, and hung the memories on
these nets::

    u_hist_mem      clknet_0_crc_out_clk_clone10                  31 um from its nearest leaf's driver
    u_llr_mem0      clknet_0_polar_decoder_clk_clone8              5 um
    u_llr_mem1      clknet_0_polar_decoder_clk_clone28             9 um
    u_llr_mem2      clknet_0_polar_decoder_clk_clone35             8 um
    u_llr_mem3      clknet_1_1__leaf_polar_decoder_clk_clone49     8 um
    u_psum_mem0/1   clknet_0_polar_decoder_clk_clone53_regs        4 and 10 um
    u_chan_buf0     clknet_0_rate_recovery_clk_clone2_regs        15 um
    u_chan_buf1     clknet_0_rate_recovery_clk_clone1             25 um

================================== ======================= =======================
Figure                             Sixth pass              Seventh pass
================================== ======================= =======================
WNS, TNS before hold repair        not recorded            -200.5 ps, -29.8 ns
hold endpoints before repair       2,704                   2,248
hold buffers                       5,552                   4,355
WNS, TNS, hold after hold repair   -167 ps, -72.0 ns,      -198.8 ps, -27.1 ns,
                                   +0.1 ps                 -0.5 ps
area after the tree                36,261 um2              36,471 um2
================================== ======================= =======================

The project's clock tree check on the tree's database (estimated wires)::

    FAIL clock_tree: core_clk insertion 480 ps, skew 166 ps, apb_clk insertion 123 ps, skew 14 ps,
      port registers within 12.4 ps of their interface's mean, macros within 92.7 ps of their registers
      u_polar_decoder.u_llr_mem2.u_macro/clk at slow: -92.7 ps against its registers' mean of 349.0
      u_polar_decoder.u_llr_mem3.u_macro/clk at slow: -64.5 ps against its registers' mean of 348.1

A stage above the nearest leaf is the clone's root net for ``u_llr_mem0`` to ``u_llr_mem2``. That
brought ``u_llr_mem0`` and ``u_llr_mem1`` within 32 ps of their registers, but ``u_llr_mem2`` and
``u_llr_mem3`` now lead theirs by 93 and 65 ps, over the 50 ps that the check allows. On the sixth
pass's placement the same rule had left every memory within 41.6 ps. One fixed stage does not
serve every memory: the lead needs to be chosen from the arrivals, not from the tree's depth.

The worst paths after the tree (path report on the tree's database, 753 endpoints missing):

======================================================= ======= =========
Group                                                   Paths   Worst
======================================================= ======= =========
``u_ant_slice`` to the combiner's gate clone enables    16      -198.8 ps
``u_ant_slice`` to ``u_core_crossing``                  31      -134.5 ps
pointer tables to lane 5                                42      -105.7 ps
decoder state to the pointer tables                     114     -104.6 ps
survivor sort to lane 7                                 14      -98.0 ps
``u_ant_slice`` to the polar gate clone enables         8       -97.1 ps
======================================================= ======= =========

The worst group starts at ``u_ant_slice.holds_beat``, which enters the combiner's clock gate
enables. A gate clone is clocked at its place in the tree, ahead of its registers, so its enable
has that much less of the period. Setup repair after the tree, which this pass left out, and an
earlier enable in the RTL are the two ways left.

Equivalence of the memory clocks
--------------------------------

The whole sign-off run of the fifth pass (``runs/signoff-pass5.rst``) fails ``equiv`` on the ten
memory clock pins. The tree stage hangs each memory on the nearest leaf, which lies under a clone of
the unit's clock gate. The command listed seven registers of the final netlist with no partner, all
of them gate clones, and the memory clock pins behind them as different from the synthesized
netlist; the fifth pass's other gate clones, which drive only registers, were not listed::

    FAIL  equiv        5 of 6 items passed, 6692 s
            fail macros: 10 of 2021 macro inputs differ from the synthesised netlist:
              u_rate_recovery.u_chan_buf1.u_macro/clk, u_polar_decoder.u_psum_mem1.u_macro/rclk, ...
            note: 7 registers of the final netlist have no partner: u_cg_crc_out.u_icg_clone27,
              u_cg_polar_decoder.u_icg_clone36, ... and 2 more

We tried the memories on the leaves of the gate that synthesis gave them, with the tree stage on the
sixth pass's placement (``FLOW_LATE_REPAIR=0``). Those leaves lay 85 to 285 um from the memories,
and setup read -600 ps after the tree, hold -785 ps before repair. The memories therefore stay on
their clones' leaves, and ``equiv`` stays open. A fix would give each memory group a gate of its own
that synthesis already has, placed beside the memories.

Global routing
--------------

The pass was not routed in this session: the repair stage was run again with three calls, and its
tree ended 40 minutes before the landing. The derating above is judged so far only by the two
ten-round probes.

Not run
-------

* Global and detailed routing, fill, GDS and sign-off of this pass.
* Setup repair after the tree (``FLOW_LATE_REPAIR=0``).
* Coverage and mutants were not run again; they ran on the same RTL in ``rtl-pipe-sort-merge``.
* The gate-level bench on this pass's netlists.
