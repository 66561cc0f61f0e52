Tenth pass: pointer-table selects and an SLVT clock tree
========================================================

The ninth pass placed at -200.8 ps on the LLR crossbar selects of the pointer tables, and its tree
reached the registers at up to 388 ps against 350 (``runs/flow-pass9.rst``). The tenth pass carries
the LLR select split of ``runs/rtl-pointer-select.rst`` (commit 6408cd2), synthesis with ``-nofsm``,
and a tree stage with SLVT buffers and gate clones. The partial-sum select split came after its
synthesis and is carried by the eleventh pass. Synthesis, placement and the tree ran on 8 threads,
beside a detailed routing run of the eighth pass on 6.

Synthesis and placement
-----------------------

Synthesis gave 169,397 cells and 31,959.7 um2 with 19,932 flops (ninth pass 169,575 cells,
31,940.1 um2). The repair stage took 2,643 s (ninth pass 8,070 s). It started at -481 ps on
``u_pointers.psum_select``, which the ninth pass's repair had left at +6 ps, and its last call
ended at +0.23 ps with no endpoint missing. Detailed placement then read -10.1 ps and -0.15 ns at SS
with ideal clocks, and 35,071 um2.

Tree cells
----------

The tree stage ran on a copy of the ninth pass's placement, without setup repair
(``FLOW_LATE_REPAIR=0``, 4 threads), once with each change. The figures come from the project's
clock tree check (``make clock-tree``) on each result:

=================================== ============ ============ ============ ============
Figure                              LVT tree     SLVT buffers and gate clones and tap reach
=================================== ============ ============ ============ ============
core_clk insertion at SS            388 ps       358 ps       338 ps       338 ps
core_clk skew at SS                 102 ps       116 ps       90 ps        90 ps
memories from their registers       19.9 ps      21.8 ps      51.0 ps      19.4 ps
setup WNS after hold repair         -240.1 ps    -258.5 ps    -231.9 ps    -231.9 ps
setup TNS after hold repair         -48.3 ns     -48.0 ns     -37.3 ns     -38.6 ns
hold WNS at FF                      +3.1 ps      +8.1 ps      +7.6 ps      +6.9 ps
hold buffers                        2,373        2,251        2,236        2,089
=================================== ============ ============ ============ ============

The first column is ``flow-pass9-leaf-taps``. The SLVT tree buffers took 30 ps off the insertion
delay and the SLVT gate clones another 20 ps. With the SLVT gates every net of the free tree within
60 um of ``u_psum_mem1`` missed its tap target by 69 ps or more, and the memory was clocked 51 ps
after its registers. The stage now doubles the reach, twice at most, when no net within it comes
within 20 ps of the target (``macro_clock_tolerance``). ``u_psum_mem1`` then takes the delay net
that ``u_psum_mem0`` takes, 429.3 ps against a target of 424.2 ps, and the check passes for the
first time.

Tree
----

The tree stage ran on the tenth pass's placement with this commit's tree cells and the setup repair
after the tree (50 passes), 1,695 s on 8 threads. Its setup repair started at -88.2 ps on 1,287
endpoints, worst at ``u_llr_mem3``'s address, and ended at +0.02 ps. Hold repair then added 351
buffers, and the stage ended at -0.63 ps and -1.3 ps of TNS for setup, +6.5 ps for hold, and
36,330 um2. The clock tree check passes: 338 ps of insertion, 91 ps of skew, port registers within
23.4 ps of their interface's mean, memories within 21.7 ps of their registers.

=============================== ============== ============== ==============
Figure after the tree           Eighth pass    Ninth pass     Tenth pass
=============================== ============== ============== ==============
setup repair after the tree     none           none           50 passes
setup WNS                       -449 ps        -282 ps        -0.63 ps
setup TNS                       -66.7 ns       -71.7 ns       -0.001 ns
hold WNS at FF                  -1.2 ps        +3.1 ps        +6.5 ps
hold buffers                    2,680          2,373          351
core_clk insertion              387 ps         388 ps         338 ps
core_clk skew                   102 ps         102 ps         91 ps
area                            36,257 um2     36,166 um2     36,330 um2
=============================== ============== ============== ==============

Eleventh pass
-------------

The eleventh pass carries the RTL of this commit, with the partial-sum select split as well
(``runs/rtl-pointer-select.rst``), through the same stages on 8 threads. Synthesis gave 170,732
cells and 32,160.6 um2 with 19,930 flops. Repair took 1,938 s and its last call ended at +0.01 ps.
After detailed placement it reads -8.7 ps and -0.02 ns, 35,243 um2, and the flow checks pass
(utilization 51.99%, 7.8% SLVT at scan stitch, 16 chains of at most 1,316 flops), as does
``signoff run --early`` on its scan stitch database. The tree stage
(1,303 s) ended at -3.9 ps and -0.01 ns for setup and +4.2 ps for hold, with 1,224 hold buffers and
36,380 um2, and the clock tree check passes (339 ps, 90 ps of skew, memories within 22.4 ps).

Global route of the tenth pass
------------------------------

Global routing of the tenth pass's tree database (10 congestion rounds, ``FLOW_GRT_ITERATIONS=10``,
8 threads) ended in 23 minutes with 2,461 overflow and 2.28 m of wire, and read -542.6 ps and
-340.8 ns at SS before its repairs::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1272833        745227           58.55%             5 /  0 / 248
    M4             1370595        599815           43.76%             4 /  0 / 1002
    M6             1034770        366150           35.38%             6 /  0 / 1162
    M7             1221907        115974            9.49%             1 /  2 / 13
    Total          8155858       3278360           40.20%            18 /  7 / 2461

By 20 um square (x across, y up, in um), from ``congestion.rpt``::

    y \ x   160  180  200  220  240  260
    100       4   32   47   28   12    .
     80       .   43  139   58   33    .
     60       .   79  144   61   50    .
     40       .  343   61   59   54   29
     20       .  751   89   10  127   27
      0       .  681  100    3  127   25

The overflow lies over ``u_llr_mem1`` and ``u_llr_mem2`` next to their pin edges (x = 190 and
261 um) and in the lanes' band above them. On the eighth pass's map, which has the same shape, it
fades over about 8 um into each macro from the pin edge. The nets there are the LLR read data of all four memories: each of the 1,024 bits
feeds one crossbar input in every lane, and the lanes sit between the two pin channels, so a route
from either channel crosses the other memories' edges. Over a memory M6 is the only horizontal
layer, at 7 tracks a gcell. Vertical M7 is 9.5% used.

The worst paths before repair run inside the lanes, from a lane register to another, with 42.7 and
56.1 fF on nets of four and five loads and slews up to 562 ps::

    Startpoint: u_polar_decoder.g_lane[1].u_lane.stage3[6][5]$_DFFE_PP_
    Endpoint: u_polar_decoder.g_lane[1].u_lane.stage3[2][0]$_DFFE_PP_
         5   42.7  561.8  222.9  704.0 ^ u_polar_decoder.g_lane[1].u_lane.stage3[6][5]$_DFFE_PP_/QN
         4   56.1  308.4   75.5 1716.5 ^ _183956_/Y (OA22x2_ASAP7_75t_SL)
                   35.2  309.2 2025.7 ^ _284655_/Y (AO21x1_ASAP7_75t_R)
      -542.6   slack (VIOLATED)

The repairs at global route then ran on the same session. ``repair_design`` took 74 minutes and
added 1,475 buffers on 743 nets (+0.9% area). After the incremental route the pass read -774.8 ps
and -352.2 ns on 3,494 endpoints, worse than before the repair, because the new buffers' nets were
routed into the same congestion. The setup repair that followed was stopped after about an hour,
before it had finished a pass. The eleventh pass's global route read 2,350 overflow and -742.8 ps before its
repairs, and was stopped in ``repair_design`` so that the mutant check could have the machine.

Detailed routing of the eighth pass
-----------------------------------

The eighth pass's global route (``runs/flow-pass8.rst``) went on to detailed routing on 6 threads,
beside the tenth pass. Pin access took 10 minutes and each round about 55 minutes:

===== =========== ==========================================================
Round Violations  Largest groups
===== =========== ==========================================================
1     107,522     M2 end-of-line keep-out 27,462, M2 recheck 11,151
2     28,581      M2 end-of-line keep-out 6,423, M3 spacing 5,401
3     23,412      M2 end-of-line keep-out 5,216, M3 spacing 4,624, M4 short 1,226
===== =========== ==========================================================

The run was stopped after the third round, so that the sign-off proofs on the eleventh pass could
have its memory. The fall from the second round to the third was 18%, so the floorplan does not
route clean in the five rounds that the flow allows.

Sign-off proofs on the eleventh pass's tree
-------------------------------------------

``signoff run signoff/pucch_decoder.toml --only equiv,rtl -D layout=4_cts_named -j 4`` read the
eleventh pass's tree database, with the constant net that keeps the name ``scan_out[0]`` renamed as
the finishing stage does (``4_cts_named``):

=========== ======= ================================================================== ========
Check       Result  Figure                                                             Time
=========== ======= ================================================================== ========
equiv       PASS    6 of 6 items                                                       119 s
rtl         FAIL    7 of 8 items; the eighth says that nothing fails under the pending 4,019 s
                    row for ``rtl``, which is therefore removed
=========== ======= ================================================================== ========

The ``rtl`` proof now pairs every register: one of its 63,672 compare points
(``u_rate_recovery.u_address.side_area[13]``) rests on 20,000 random cycles, and the rest are proven.
On the eighth pass's tree 61 next states had stayed open. The front control's state machine was
recoded by synthesis, which ``-nofsm`` now prevents, and the deprecoder's state copies and lane
selects, which the command had not paired there, are paired on this netlist.
