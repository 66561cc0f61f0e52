Eighth pass: register names, a clock gate per memory, and the gated tree's depth
==================================================================================

The whole sign-off run of the fifth pass (``runs/signoff-pass5.rst``) failed ``equiv`` on the ten
memory clock pins and left ``rtl`` open with 4,864 RTL registers unpaired, and the seventh pass's
tree missed by 199 ps on the ``pipe_en`` gating checks of the unit gate clones
(``runs/flow-pass7.rst``). The eighth pass changes synthesis, the RTL and the tree stage for these
three findings. The ninth pass (``runs/flow-pass9.rst``) adds the ``pipe_en`` register. All stages
ran on 8 threads (6 for the tree) beside the seventh pass's global route.

Causes
------

* ``rtl``: Yosys infers a memory from every unpacked array, and ``memory_share`` widened some of
  them, so the flops were named after words that the RTL does not have. The combiner's weight ring
  (16 words of 80 bits) became two words of 640 bits, and its flops were named
  ``u_combiner.weight_ring[1][559]`` where the check's reading of the RTL has
  ``u_combiner.weight_ring[15][78]``. Of the seventh pass's 19,987 flops only 12 had names that
  synthesis made up, so the unpaired registers came from the arrays, not from anonymous flops.
* ``equiv``: each memory hung below a clone of its unit's gate, which the command cannot pair.
* Gating checks: on the seventh pass's tree the unit gate clones are clocked at about 305 ps and the
  slices' flops that feed ``pipe_en`` at 631 ps, and ``pipe_en`` reached the clone enables through
  about 400 ps of logic and wire between the slices and 520 ps of buffer chain::

    Startpoint: u_ant_slice.holds_beat$_SDFF_PP0_
    Endpoint: u_cg_combiner.u_icg_clone14 (rising clock gating-check end-point clocked by core_clk)
      630.8 ^ u_ant_slice.holds_beat$_SDFF_PP0_/CLK
     1017.8 v _161959_/Y (AO21x2_ASAP7_75t_SL)
     1535.0 v u_cg_combiner.u_icg_clone14/ENA (ICGx2_ASAP7_75t_L)
     1437.8 ^ u_cg_combiner.u_icg_clone14/CLK
     -198.8   slack (VIOLATED)

  The registers sit late because the tree builder balances every branch to the deepest one: 8,524
  of the 19,960 flops sit behind two gates, a unit gate clone with three buffer levels below it and
  then a register-enable gate that synthesis inferred (``runs/flow-cts-gates.rst``).

Changes
-------

* Synthesis maps every register array to flops straight after flattening, word by word as in the
  RTL, before ``memory_share`` can widen it (``flow/synth.tcl``).
* Every memory has a ``clock_gate`` of its own in the RTL, enabled by ``pipe_en`` as its unit's gate
  is. The tree stage places it beside the memory's clock pin and keeps it off the tree, then joins
  its clock pin to the net of the free tree whose arrival, with the gate's own delay, comes nearest
  to 25 ps ahead of the mean arrival of the registers that the memory's data pins meet
  (``macro_clock_lead``). Only nets driven within 60 um of the memory count (``macro_clock_reach``).
* Every register-enable gate that sits behind a unit gate gets a unit gate clone of its own beside
  it, so that the doubly gated registers lie one gate delay, not three buffer levels, deeper than
  the rest.

Trials on the seventh pass's placement
--------------------------------------

The tree stage ran on a copy of the seventh pass's placement in which each memory's clock pin was
moved to a new gate of its own, wired as the RTL now does it, without setup repair after the tree
(``FLOW_LATE_REPAIR=0``, 4 threads). ``pipe_en`` is still the AND-OR of the seventh pass here, so
the gating checks still fail. The second trial split every gate into clones of at most 40 sinks
within 20 um (instead of 250 within 40 um), to see whether shallower gated trees alone bring the
registers earlier.

==================================== ============= ============ ============ ====================
Figure                               Seventh pass  Memory gates 40 sinks     Own unit clones
==================================== ============= ============ ============ ====================
gate clones                          319           320          965          789
delay buffers for balancing          439           415          839          166
latest expected arrival after trim   not printed   637 ps       638 ps       556 ps
``holds_beat`` against the clone     not printed   354 ps       329 ps       247 ps
setup WNS after hold repair          -199 ps       -280 ps      -261 ps      -295 ps
setup TNS after hold repair          -27.1 ns      -43.5 ns     -52.0 ns     -72.5 ns
hold buffers                         4,355         4,423        3,340        2,578
area after the tree                  36,471 um2    36,481 um2   36,973 um2   36,377 um2
==================================== ============= ============ ============ ====================

Smaller clones alone changed nothing at the registers. Clones of their own for the inferred gates
took 70 to 80 ps off the registers' arrival, 271 of the delay buffers and 1,845 of the hold
buffers. Setup got worse in both later trials, because ``pipe_en`` then reaches 789 gate enables
through the same logic. The ninth pass takes that logic off the broadcast. In the first trial the
memory clocks came within -24 to +63 ps of their targets. The stage now measures each gate's own
delay before its second choice, where the trial used the mean of the nine.

Eighth pass
-----------

Synthesis gave 170,552 cells and 32,070.8 um2, and 19,960 flops, of which 6 have names that
synthesis made up. Of the 4,864 RTL registers that the fifth pass's run could not pair, 4,213 are
now flop names of the synthesized netlist. Most of the rest are registers that synthesis removes or
merges. The floorplan step measures 32,343 um2, so the L holds at 51.84%.

The repair stage took 3,144 s and ended at +0.33 ps, and +0.24 ps after detailed placement, with
no endpoint missing (seventh pass: -13.4 ps on 16 endpoints). The area is 35,027 um2. The flow
checks pass: utilization 51.84%, keep-outs, pin sides, macro orientation, routing layers, 16 chains
of at most 1,318 flops, 7.4% SLVT, and both SDCs constrained.

The tree stage (``FLOW_LATE_REPAIR=0``, 906 s on 6 threads) made 749 gate clones, removed 59 of
182 delay buffers and expected the registers between 478.8 and 572.2 ps. Each memory clock came
within +0.7 to +41.4 ps of its target::

    g_cg_chan_buf[0].u_cg.u_icg on clknet_leaf_3_clk: memory clock at 533.3 ps, target 491.9 ps
    g_cg_llr_mem[2].u_cg.u_icg on clknet_leaf_114_clk: memory clock at 510.2 ps, target 498.1 ps
    g_cg_psum_mem[1].u_cg.u_icg on delaynet_18_core_clk: memory clock at 493.3 ps, target 492.6 ps

Hold repair added 2,680 buffers, and the stage ended at -449 ps and -66.7 ns for setup, -1.2 ps for
hold, and 36,257 um2. Every one of the 30 worst endpoints is the enable of a polar decoder gate
clone, reached through the AND-OR of ``pipe_en``.

The project's clock tree check (``make clock-tree CLOCK_TREE_DB=build/flow/4_cts.odb``) read:

====================================== ============= =============
Figure                                 Seventh pass  Eighth pass
====================================== ============= =============
core_clk insertion at SS               480 ps        387 ps
core_clk skew at SS                    166 ps        102 ps
port registers from their mean         12.4 ps       26.1 ps
memories from their registers' mean    92.7 ps       32.3 ps
====================================== ============= =============

Only the insertion delay still fails, against 350 ps.

Global route of the eighth pass's tree database (``FLOW_GRT_REPAIR=0``, ``FLOW_GRT_ITERATIONS=15``,
4 threads, 38 min of routing after 10 min of pin access) ended with 2,921 overflow, 2.29 m of wire,
and -1,238 ps at SS on the global routes' parasitics without repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1272379        749890           58.94%             2 /  0 / 361
    M4             1370595        617523           45.06%             3 /  0 / 1267
    M6             1034770        336746           32.54%             3 /  0 / 1268
    Total          8155404       3281388           40.24%            11 /  4 / 2921

By 20 um square (x across, y up, in um), from ``congestion.rpt``::

    y \ x   140  180  200  220  240  260  280
    100       .   33  180  105   45    .    .
     80       .   30  173  116   41    .    .
     60       .   31  163  107   47    .    .
     40       .  155  126   93   79   26    .
     20       5  351   51   60  138   26    1
      0       .  416   61   26  205   28    .

It is horizontal overflow on M4 and M6 in the two LLR pairs' pin channels (x = 180 and 240) and in
the lanes' band above the row, as on the seventh pass's probe (3,184 after ten rounds). The channel
and the band need more horizontal capacity before detailed routing.

The seventh pass's global route (``FLOW_GRT_REPAIR=0``) was stopped after 26 of its 50 congestion
rounds and 2 h 30 min, with no overflow figure printed, because each round took about six minutes
and the pass had been overtaken by this one. ``FLOW_GRT_ITERATIONS`` now bounds the rounds.

Equivalence and RTL checks on the tree database
-----------------------------------------------

``signoff run --only equiv,rtl -D layout=4_cts`` read the eighth pass's tree database from a
checkout of commit bb7e515, the RTL that it was synthesized from (``-j 2``, 2,379 s for ``rtl``).

``equiv`` passed 4 of 6 items. The memory clock pins now match. Four registers and four memory
address inputs differed, and all eight hang on the one constant net that synthesis named after the
tied ``scan_out[0]``. Until the finishing stage renames that net (``flow/finish.tcl``), the written
netlist joins it to the port, which scan drives. With the net renamed as the finishing stage does
(``4_cts_named``), ``equiv`` passed 6 of 6 items, and the command asked for its pending row to be
removed, which this commit does.

``rtl`` passed 4 of 6 items, with the outputs now matching. Against 11,839 of 15,679 next states
on the fifth pass, 61 of 20,722 differ or stay unpaired::

    fail registers: 61 of 20722 registers' next states differ from the RTL
    fail macros: 4 of 2021 macro inputs differ from the RTL
    note: 10 registers of the RTL have no partner: u_deprecoder.u_butterfly.s2_sum[1][2], ...
    note: 6 registers of the final netlist have no partner: _312367_, _312368_, ...

Eight of them are the constant net above. The six unpaired netlist flops are ``front_ctrl``'s state
register, which Yosys recoded. The 57 unmatched registers are ``u_front_ctrl.in_sample_stream``, the
deprecoder's one-hot state copies (``in_idle``, ``in_fill``, ``in_compute``, ``in_drain``) and the
deprecoder cache's 48 replicated lane selects. Only the first has a known cause, the recoded state
machine. 52 points in the combiner and the demapper were undecided and rest on random runs. The next
synthesis keeps the RTL's state encoding (``-nofsm``): on the ninth pass's RTL it gave 170,585 cells
and 32,103.4 um2, no flop with a made-up name, and 51.90% of the L at the floorplan. The deprecoder's
registers were not traced further.

A detailed routing probe of that global route (8 threads, not the flow's pinned 12) ended its first
round after 39 minutes with 107,522 violations and 1.92 m of wire, against 167,000 after the fifth
pass's first round. It was stopped in the second round, before landing, so that CI has the machine.
