Ninth pass: pipe_en as a register
=================================

The eighth pass missed by up to 449 ps after the tree, and every one of its worst endpoints was a
``pipe_en`` gating check at a gate clone (``runs/flow-pass8.rst``). The seventh pass's path shows
where the time goes: about 400 ps from the slices' flops through the AND-OR and the wire between
the slices, then about 520 ps of buffer chain to the clone enables. The ninth pass makes
``pipe_en`` a register, so that the broadcast starts at a flop. The RTL is that of commit 4bcdce0,
and synthesis, floorplan and the tree stage are the eighth pass's (without ``-nofsm``, which came
after this pass started). All stages ran on 8 threads beside the eighth pass's checks.

Change
------

``pipe_en`` is loaded in every cycle with the enable that its five flops will give after the edge
(``doc/units/back_end.rst``, Pipeline enable). The slices give the next states of their status
flops. The front control and the combiner run behind their own gates, so the top takes their next
states while ``pipe_en`` is high and their present values while it is low. The force term is
``pipe_release``, one edge ahead of the old ``pipe_hold_off``, which is gone. The bench passes 14 of
14 with the same cycle counts (``polar1024_cycles`` 4,090, ``rm_cycles`` 45), coverage stays at
99.83% of lines and 99.04% of branches, and the mutant check passes at 90% and 90%
(``rtl-pipe-register``). Two survivors lie in the new logic: ``pipe_en`` held at 1 on the enable of
``u_llr_mem3``'s gate, and held at 0 as the select of ``complete_after``. Neither has a better test
yet.

Synthesis
---------

Synthesis gave 169,575 cells and 31,940.1 um2 with 19,959 flops, against 170,552 and 32,070.8 um2
on the eighth pass. ``pipe_en$_DFF_P_`` is one flop.

Placement
---------

Global placement gave 1.248 m of wire (eighth pass 1.240 m). The repair stage took 8,070 s, against
3,144 s on the eighth pass, and its three calls ended at -294, -205 and -203 ps. After detailed
placement the pass reads -200.8 ps and -14.1 ns at SS with ideal clocks, on 96 endpoints, and
34,951 um2. The eighth pass placed the same polar decoder with no miss. Both start from the same
worst path, the polar decoder's operation stage through the pointer tables' select logic into
``u_pointers.llr_select``, at -643 ps on the eighth pass's stitched placement after buffering and
-869 ps on this one, where its wires run longer::

    Startpoint: u_polar_decoder.op_stage[0]$_SDFF_PP0_
    Endpoint: u_polar_decoder.u_pointers.llr_select[45]$_DFF_P_
      652.1 ^ load_slew1176/Y (BUFx16f_ASAP7_75t_R)
      788.9 ^ wire1174/Y (BUFx16f_ASAP7_75t_R)
      999.2 v wire1119/Y (BUFx16f_ASAP7_75t_R)
     1904.4 v u_polar_decoder.u_pointers.llr_select[45]$_DFF_P_/D
     -868.5   slack (VIOLATED)

The ``pipe_en`` change does not touch this path. The path ends the seventh pass's placement too
(``runs/flow-pass7.rst``), so it is the design's own weakness, which placement alone covers only
on some runs. The RTL of the pointer tables' select is the next change to consider.

Tree
----

The tree stage ran as on the eighth pass (``FLOW_LATE_REPAIR=0``, 690 s on 8 threads): 767 gate
clones, 47 of 159 delay buffers removed, registers expected between 476.4 and 557.7 ps, 2,373 hold
buffers. It ends at -282 ps and -71.7 ns for setup, +3.1 ps for hold, and 36,166 um2, against -449
ps and -66.7 ns on the eighth pass. The ``pipe_en`` gating checks still lead, but the logic ahead of
the broadcast is gone. What is left is the broadcast itself, about 1,070 ps of buffer chain built
by ``repair_design`` for about a thousand loads, with fanouts of 31 to 55 and slews to 212 ps::

    Startpoint: pipe_en$_DFF_P_
    Endpoint: u_cg_polar_decoder.u_icg_clone392 (rising clock gating-check end-point clocked by core_clk)
      517.8 ^ pipe_en$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
      615.8 ^ pipe_en$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
     1099.9 v wire8304/Y (BUFx24_ASAP7_75t_R)
     1503.5 v wire10398/Y (BUFx16f_ASAP7_75t_R)
     1685.8 v u_cg_polar_decoder.u_icg_clone392/ENA (ICGx2_ASAP7_75t_L)
     1472.2 ^ u_cg_polar_decoder.u_icg_clone392/CLK
     -282.5   slack (VIOLATED)

The gate's clock arrives 100 ps earlier than the register's, and 787 ps remain for the broadcast,
which a buffer tree of three or four levels spans. The pointer tables' select path from placement
follows at -240 ps.

The clock tree check (``make clock-tree``) reads 388 ps of insertion, 102 ps of skew and port
registers within 6.4 ps of their interface's mean. ``u_chan_buf1`` is clocked 79.0 ps after its
registers' mean, over 50. The stage tapped its gate from ``clknet_1_0_0_clk_regs``, an upper net of the free
tree, where its own timing expected the memory 7.2 ps after its target. The two estimates were not
reconciled. The choice counts a tap net's arrival at its driver, which on a long upper net may lie
well before the far end, so limiting taps to leaf and delay-buffer nets is the likely fix.

Enable trees
------------

The tree stage now builds a tree by location for every enable net that reaches more than 16 gate
enables, before ``repair_design``: groups of at most 16 pins by location, each behind a buffer at
its centre (BUFx8, then BUFx12f and BUFx16f a level up), level by level up to the net
(``enable_fanout``, ``enable_buffers``). A trial on a copy of this pass's placement
(``FLOW_LATE_REPAIR=0``, 4 threads, 730 s) added 46 tree buffers and read:

====================================== ============== ==============
Figure                                 Ninth pass     Enable trees
====================================== ============== ==============
setup WNS after hold repair            -282 ps        -240 ps
setup TNS after hold repair            -71.7 ns       -49.5 ns
worst ``pipe_en`` gating check         -282 ps        +24 ps
hold buffers                           2,373          2,373
====================================== ============== ==============

Every gating check is met. The worst endpoints are now the pointer-table selects that placement
left at -201 ps. The trial's database is not the pass's own, which make rebuilds with the enable
trees from the next pass on.

Memory taps on leaf nets
------------------------

The memory gates' taps are now limited to leaf nets, which reach register or gate clock pins, and
the delay buffers' nets. A trial on a copy of this pass's placement, with the enable trees
(``FLOW_LATE_REPAIR=0``, 853 s on 4 threads), tapped ``u_chan_buf1``'s gate from
``clknet_leaf_7_clk``. The clock tree check then read every memory within 19.9 ps of its registers'
mean, ``u_chan_buf1`` at +0.4 ps, and 388 ps of insertion, still over 350. Setup read -240 ps and
-48.3 ns, hold +3.1 ps.
