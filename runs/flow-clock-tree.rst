Clock tree: where the insertion delay goes, and gates that drive their registers
================================================================================

We read the sixteenth pass's clock tree on its own databases (``flow-pass16``: ``4_cts.odb`` from
``flow/cts.tcl`` and ``5_1_grt.odb`` from ``flow/global_route.tcl`` with its repairs) to find why
``core_clk``'s insertion delay went from 340 ps at the tree stage to 505.1 ps on the global routes,
and then built the tree again on the pass's placement (``3_place.odb``) with a changed tree stage.
Arrivals are late arrivals at SS at the 19,748 register clock pins unless they say otherwise, and
the check's skew is taken midway between early and late. The breakdown below was read by scratch
scripts on the pass's databases (run ``flow-clock-tree-read``). The changed stage is meant for the
next layout pass. It is kept as ``flow/patches/tree-stage.patch``, outside the build, so that the
committed flow still builds the sixteenth pass, and the sixteenth pass's databases stay as they
were built.

The tree stage's 340 ps
-----------------------

The 340 ps was not the tree's delay. ``scripts/checks/clock_tree.tcl`` estimated the wires before
it set the clocks propagated, and ``estimate_parasitics`` leaves the nets of an ideal clock out, so
the check timed every clock net on its pin capacitance alone. The README and the sixteenth pass's
record quote that figure. On ``4_cts.odb``, in the check's order and then with the clocks
propagated first::

  Net clknet_0_clk
   Wire capacitance: 0.00
  Net clknet_0_clk
   Wire capacitance: 9.31-9.31

With its wires the same database reads 410.6 to 483.7 ps, and the flow's tree stage, which sets the
clocks propagated before it estimates, timed and repaired that tree. The tree missed the 350 ps
limit on its own estimate. The first global route of that database (``flow-clock-tree-p16-grt``,
below) reads 498.3 ps at the latest register and 461.9 ps on the mean, and the repairs at global
route bring ``5_1_grt.odb`` to 505.1 and 465.7 ps. The ``m_axis_dec`` window of 34.8 ps also comes
with those repairs: on the first route its registers lie within 17.1 ps of their mean.

The check now propagates the clocks before any estimate, and reads a database with global routes
through them (run ``flow-clock-tree-check``, which repeats the 505.1 ps, 79 ps of skew and 34.8 ps
``m_axis_dec`` window on ``5_1_grt.odb``).

Where the delay goes
--------------------

Mean over the register clock pins, in ps. The estimate is ``4_cts.odb`` with the flow's clock layer
(M5), the routes are ``5_1_grt.odb`` with ``estimate_parasitics -global_routing``:

======================= ======== ========== ========== ========== ==========
Part                    Cells    Estimate,  Estimate,  Routes,    Routes,
                                 cells      wires      cells      wires
======================= ======== ========== ========== ========== ==========
port drive                                  33.8                  35.2
port buffer             1        29.9                  29.3
trunk buffers           5.97     172.5      43.0       175.7      46.0
delay buffers           1.61     42.9       3.3        43.8       4.5
leaf buffers            1.00     34.0       7.2        35.3       9.7
gates                   1.40     24.5       2.1        25.7       2.7
buffers below the gates 2.03     52.8       2.2        53.8       2.8
into the registers                          0.6                   1.2
all                     13.0     356.6      92.0       363.6      102.1
======================= ======== ========== ========== ========== ==========

Cells carry four fifths of the delay. A register sees 11 to 16 cells: the port buffer, the root,
about six trunk buffers, 1.6 delay buffers, a leaf buffer, one or two gates and two buffers under
the gate. The tree builder makes a tree of its own for every gated net, so each of the 1,351 gates
drove exactly one buffer, the root of that tree, and most roots drove a level of leaf buffers, even
under a gate of eight registers. Of the trunk's 43 ps of wire, 23.6 ps lie on the 125 um from the
port buffer on the south edge to the root at the die's centre, where the root sees 74.6 ps of slew.

The routes add 1 to 3 ps at each level. The clock nets, estimate against routes:

================== ====== ====== ========== ======= ====== ======= ======= ======== ======== =======
Nets from          Count  Pins   HPWL (um)  Route   Ratio  C est.  C route R est.   R route  On M2
                                            (um)           (fF)    (fF)    (kohm)   (kohm)   and M3
================== ====== ====== ========== ======= ====== ======= ======= ======== ======== =======
port to root       2      4      204        211     1.03   34      36      4.2      3.9      0%
trunk buffers      33     157    1,853      2,456   1.33   359     412     50.4     60.1     0%
delay buffers      75     293    1,551      2,196   1.42   324     368     55.0     68.3     0%
leaf buffers       463    3,354  5,793      9,217   1.59   1,136   1,403   254.0    453.7    49%
gates              1,351  2,702  2,733      3,977   1.46   469     672     222.0    306.8    2%
below the gates    3,059  23,211 31,697     57,042  1.80   6,923   8,340   1,632.0  3,044.3  70%
all                4,983  29,721 43,831     75,099  1.71   9,246   11,232  2,217.6  3,937.2  60%
================== ====== ====== ========== ======= ====== ======= ======= ======== ======== =======

The rest of the route lies on M4 to M6, with under 2% on M7.

The routes give the clock nets 1.21 times the estimate's capacitance and 1.78 times its resistance
(vias 1,278 against 467 kohm, wire 2,661 against 1,752 kohm). Per um of route that is 35 ohm of
wire, 17 ohm of vias and 0.150 fF, where the estimate puts M5's 19.3 ohm and 0.172 fF on its
Steiner length. Two things make the difference:

- A net that reaches a register or gate clock pin is routed from M2, as a signal net, although
  the clock layers start at M4. Such nets put half to 70% of their wire on M2 and M3 (46 and
  36 ohm/um). Only the trunk and the nets into a single buffer stay on M4 to M7.
- Their routes are 1.6 to 1.8 times their pins' half-perimeter, and up to 3.8 times on small
  nets (``clknet_1_1__leaf__160942__clone2``: five pins in 12.2 um, 46.7 um of route). The
  estimate's Steiner trees come to about 1.2 times it.

Since the wires carry a fifth of the delay, the heavier routes cost 17 ps on the mean, 10 ps of it
in the wires and 7 ps in the cells that drive them. A calibrated ``set_wire_rc -clock`` was not
adopted: the trunk's resistance grows by 1.2 and the leaf nets' by 1.8, and one value for both
would have the tree builder buffer the trunk against the leaf nets' wire.

The slew on the routes is 17.1 ps on average at the registers, 27.0 ps at the 99th percentile and
39.1 ps at worst (``u_deprecoder.u_scale.round_im[14]``). The memories are far worse: 104 to 107 ps
at the single-port memories' ``clk`` and 205 to 207 ps at the partial-sum memories' ``rclk`` and
``wclk``, each memory gate being an ICGx2 into 25 fF of clock pin per port.

Gates without a tree below them
-------------------------------

The two buffers below every gate cost 57 ps on the estimate and 59 ps on the routes, so we tried
each gate driving its registers itself. On ``5_1_grt.odb``'s placement, with the registers of one
gate's tree moved onto the gate's output, the estimate gives the gate's delay to its latest register
and the worst slew at its registers in ps (run ``flow-clock-tree-gates``):

============ ========= ============ ============ ============ ============
Registers    HPWL (um) ICGx2        ICGx4        ICGx5        ICGx8DC
============ ========= ============ ============ ============ ============
8            32.0      40.4, 59.5   33.1, 34.3   33.0, 30.3   24.3, 21.1
16           39.2      58.2, 99.2   42.4, 54.2   40.8, 46.7   29.5, 31.9
25           34.5      70.5, 122.9  50.9, 67.7   48.7, 58.3   33.4, 40.5
32           18.8      65.7, 117.7  45.7, 62.8   43.2, 53.1   30.2, 34.3
47           58.0      123.8, 246.5 77.4, 130.2  69.9, 108.8  46.9, 72.4
100          52.8      199.4, 414.5 118.1, 220.0 103.8, 183.9 69.3, 124.2
============ ========= ============ ============ ============ ============

ICGx8DC reaches 32 registers spread over 18.8 um of half-perimeter in 30 ps, against 85 ps on the
routes for today's gate and its two buffers. Its clock pin is 5.94 fF, against 2.2 fF on every
smaller gate.

Changes
-------

- The tree is built on the clock ports' own nets (``clock_tree_synthesis -clk_nets``), so the gate
  clones are its sinks and drive their registers without a tree of their own.
- Clones hold at most 32 sinks within 20 um (``gate_fanout``, ``gate_span``, 250 and 40 um before)
  and are ICGx8DC (``gate_cell``).
- A unit gate clone that clocks one register-enable gate beside it is ICGx2
  (``unit_gate_cell``). On the first trial 895 of the tree's 1,454 gate sinks were such clones,
  each loading the tree with 5.94 fF to clock a single pin.
- The tree builder treats the gates as macros, and puts four on a leaf over up to 168 um. It now
  puts eight on a leaf within 50 um (``gate_cluster_size``, ``gate_cluster_diameter``): on the
  first trial the four gave 364 leaves, five H-tree levels and eight buffers above every gate, and
  leaf nets of up to 134 um with 108 ps of slew. Eight gates of the mix (about 29 fF of clock pins)
  load a leaf as much as the 30 registers and their wire on a leaf of the builder's own register
  tree, and 183 leaves need one level fewer.
- The memory taps read a candidate net's arrival at its latest load rather than at its driver,
  read the candidates again in the second round, and give each net one memory gate at most. On the
  first trial a 107 um leaf net with eight gates on it, four of them memory gates, reached the
  partial-sum memories' gates 30 ps after its driver, and on the second three memory gates on one
  leaf net were clocked up to 79 ps after their target.

Trials
------

Three runs of ``flow/cts.tcl`` on ``flow-pass16``'s ``3_place.odb`` took 693 to 723 s each on 3
threads, and a scratch script routed the first and the third globally as ``flow/global_route.tcl``
does (its layers and derating, ``pin_access``, 10 congestion rounds) without the repairs, in 1,448
to 1,564 s. ``flow-clock-tree-p16-grt`` is the same global route of the sixteenth pass's own tree
database (1,194 s), so that both sides are read before repairs. It repeats that pass's first route
to the overflow and the picosecond. Each change of a trial follows from a
figure of the trial before it:

- ``flow-clock-tree-t1``: the tree on the clock nets, ICGx8DC clones of 32 sinks within 20 um.
- ``flow-clock-tree-t2``: and the unit gate clones on ICGx2, eight gates to a leaf within 50 um.
- ``flow-clock-tree-t3``: and the memory taps as above.

The tree builder's own report of the first and the third trial::

  [INFO CTS-0011]  Clock net "clk" for macros has 1454 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 588 sinks.
  [INFO CTS-0204] A clustering solution was found from clustering size of 4 and clustering diameter of 168.
  [INFO CTS-0019]  Total number of sinks after clustering: 364.
  [INFO CTS-0102]  Path depth 8 - 8
  ...
  [INFO CTS-0204] A clustering solution was found from clustering size of 8 and clustering diameter of 50.
  [INFO CTS-0019]  Total number of sinks after clustering: 183.
  [INFO CTS-0102]  Path depth 7 - 7

======================================= ==================== ==================== ====================
Figure                                  flow-pass16          flow-clock-tree-t1   flow-clock-tree-t3
======================================= ==================== ==================== ====================
tree stage: gates, buffers in the tree  1,359, 3,631         2,358, 538           2,358, 325
cells from the port to a register       11 to 16             10 to 13             9 to 13
setup, hold WNS before repair           not recorded         -75.0, -57.7 ps      -104.7, -34.2 ps
setup, hold WNS after repair            -1.5, +6.1 ps        -1.6, -10.8 ps       -0.3, +2.8 ps
hold buffers                            2,294                10                   168
area after the tree                     36,602 um2           37,196 um2           36,756 um2
clock check on the estimate             483.7 ps, skew       not run              448.1 ps, skew
                                        71 ps, ports 25.8 ps                      87 ps, ports 15.6 ps
global route: overflow, wire            5, 2.060 m           10, 2.076 m          11, 2.064 m
setup WNS, TNS before repair            -330.9 ps, -93.8 ns  -393.4 ps, -96.1 ns  -262.0 ps, -91.5 ns
hold WNS, TNS before repair             -0.2 ps, -0.0003 ns  -37.6 ps, -2.21 ns   -17.1 ps, -0.15 ns
clock check: insertion, skew            498.3 ps, 74 ps      481.4 ps, 81 ps      456.9 ps, 81 ps
port registers from their mean          17.1 ps              14.7 ps              16.4 ps
memories from their registers           31.3 ps              63.0 ps (FAIL)       38.7 ps
register clock pins, late               418.8 to 498.3 ps    372.0 to 459.1 ps    364.7 to 456.9 ps
register clock slew, mean, p99, max     17.0, 26.5, 37.7 ps  23.7, 41.1, 54.6 ps  24.5, 41.2, 47.6 ps
memory clock slew, worst                207.3 ps             68.2 ps              67.9 ps
======================================= ==================== ==================== ====================

On the first global route ``core_clk`` reaches its registers 41 ps earlier at the latest and 51 ps
earlier on the mean than the sixteenth pass's tree, the worst setup path is 69 ps better, the
memories' clock slew falls from 207 to 68 ps, and the tree stage needs 168 hold buffers instead of
2,294. The insertion delay is still 107 ps over the limit, the skew is 7 ps wider, and hold at FF
reads -17.1 ps before the repairs at global route, against -0.2 ps with the sixteenth pass's
hold buffers.

The second trial saved one H-tree level (5.97 trunk buffers on a register's path against 6.94),
but its leaves of eight gates and the ICGx2 unit gates took most of it back: between the first and
the third trial's routes the leaf buffers went from 43 to 51 ps and the gates from 30 to 36 ps. Its
tree stage stopped the hold repair at -35.5 ps on ``u_psum_mem1``'s write data (RSZ-0064, 42 hold
buffers), with that memory clocked 79 ps after its target. With the third trial's taps the
memories land 7 to 55 ps after their targets, the partial-sum pair the latest since its gate
drives two clock pins, and within 39 ps of their registers on the routes. Register clock slew is
higher than before (47.6 ps at worst against 39.1 ps), since a gate now drives up to 32 registers
itself.

On the third trial's routes the latest register, ``u_combiner.t_weight[3]`` at 456.9 ps, ends
its path so (ps)::

  cell                        master   wire  cell  slew in  slew out
  clkbuf_4_5_0_clk            BUFx12    5.7  41.9     26.3      74.9
  clkbuf_leaf_62_clk          BUFx8    23.6  62.1     99.5      85.1
  u_cg_combiner.u_icg_clone5  ICGx2     8.6  32.1     87.8      38.6
  _310493__clone7             ICGx8DC   1.3  22.4     38.8      22.2

and the cells on every register's path:

======================= ========= ========== ==========
Part                    Cells     Cells (ps) Wires (ps)
======================= ========= ========== ==========
port drive                                   34.7
port buffer             1         29.4
trunk buffers           5.97      187.7      48.3
delay buffers           0.18      3.9        0.2
leaf buffers            1.00      50.6       11.2
gates                   1.40      36.2       6.6
into the registers                           1.9
all                     9.6       307.8      102.9
======================= ========= ========== ==========

What is left
------------

The rest of the delay is structural, and none of it is in this change:

- The trunk: six BUFx12 between the root and the leaves, 236 ps with their wires, in an H-tree
  across the die. Fewer leaves with a stronger leaf buffer, or a trunk that the flow places itself
  from the south edge, are the next candidates.
- The entry: 64 ps to the port buffer's output (the SDC's BUFx4 driving cell into the port, and
  the port buffer), then 19 to 24 ps of wire to the root at the die's centre, where the root sees
  63 to 75 ps of slew.
- Doubly gated registers: the tree builder balances at the unit gate's clock pin, so the 30 ps of
  the second gate come on top (``u_combiner.t_weight[3]`` above).
- The 588 free registers hang behind six delay buffers that the builder adds to match its gate
  tree (128 ps on the first trial), so ``pipe_en``'s source registers are clocked at 403 ps at the
  tree stage, 116 ps after the earliest gate whose enable they drive.

What was not measured
---------------------

- The trials were not repaired at global route and not routed in detail. The routed and extracted
  fifteenth pass clocked its registers at up to 620 ps (656.9 ps of insertion). The sixteenth
  pass, routed and extracted, reads 516.0 ps of insertion against 505.1 ps on its global routes
  (``flow-pass16-route``), and the same step has not been measured on these trials.
- Only SS was read for the insertion delay and slew. Sign-off reads its clock slew limit of
  60 ps at TT, and the trials' clock slew there is not known.
- The scan chains were ordered again by ``flow/cts.tcl`` in every trial, and the scan shift
  simulation did not run on them. No sign-off group ran.
- The second trial was not routed globally. Its tree is the third trial's but for the memory taps.
- Hold at FF was read on the estimate and on the global routes only.
- The flow's own checks (utilization, SLVT share and the rest) did not run on the trials' databases.
  The tree has 2,683 cells in place of 4,990, but ICGx8DC is 2.6 um wide, and the area after the
  tree is 154 um2 above the sixteenth pass's.
