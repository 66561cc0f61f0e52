Sixteenth pass: the four RTL mends in the frozen outline
========================================================

The sixteenth pass carries the RTL of commit ``d3c2546``: the mends of the parity-check names in
``front_ctrl`` and ``polar_decoder``, of the traceback start in ``crc_out`` and of the settings
transfer after a core reset in ``core_crossing``. Its outline is the one fixed at RTL freeze again,
353.160 x 236.520 um, sized from 31,254.6 um2, and legalisation is bounded at 45 um, given in
microns as ``detailed_placement`` reads them. Synthesis measures 32,271.4 um2 of cells and macros,
53.68% of the core of the L.

Four runs share the pass's name:

* ``flow-pass16-trial``: the RTL before the mends (``c4edb41``) in the frozen outline, started
  while the mends were written, to see whether the smaller L places and routes.
* ``flow-pass16-south``: the mended RTL with the history memory on the south edge, as on every
  pass before.
* ``flow-pass16``: the same RTL with the history memory in the north-east corner of the upper arm.
* ``flow-pass16-m6``: a global route of ``flow-pass16``'s tree database with M6 not derated.

The history memory
------------------

The trial's first global route (10 rounds, no repair) read -503.7 ps and 38 overflow, about as the
fifteenth pass had in its larger outline. Its worst paths were inside the lanes, and their long
nets carried 2.5 to 3.7 times the wire capacitance that placement had estimated:

================ ====== ========== ================== ======================
Net (driver)     Pins   HPWL (um)  Placement (fF)     Global route (fF)
================ ====== ========== ================== ======================
``_181340_/Y``   3      54.6       9.5                35.0
``_181475_/Y``   5      73.3       13.2               40.7
``_181321_/Y``   6      71.7       12.6               30.6
``_192119_/Y``   7      78.4       14.1               35.5
================ ====== ========== ================== ======================

The first of them has its pins at y = 67 um on both sides of ``u_hist_mem`` (x = 99.6 to 116.3 um,
y = 2.2 to 86.2 um), and its global route climbs north to y = 115 um in a staircase of M2 and M3
before it comes back. The memory obstructs M1 to M4, so M6 is the only horizontal layer across it:
about 1,300 tracks over its 84 um, about 1,000 once the M6 straps and the router's derating of 0.15
are taken off. On the trial's tree database 1,878 signal nets have pins on both sides of it, and
1,355 of them lie wholly below its top, most of them the polar decoder's, which fills the lower
arm's band on both sides of the memory. The count was taken by a loop over the database's nets that
compares each pin's cell centre with the memory's box.

The history memory was therefore moved from the south edge to the north-east corner of the upper
arm, upright against the notch and the north edge with its pins facing west (origin 157.700,
150.336 um). The notch lies to its east, so no net crosses it there. The south pins now spread as far
as ``u_llr_mem0``.

================================== ====================== ======================
Step                               History on the south   History in the corner
                                   edge                   (``flow-pass16``)
                                   (``flow-pass16-south``)
================================== ====================== ======================
global placement                   273.5 s                238.2 s
repair at placement                -418.7 ps to +0.1 ps,  -433.5 ps to +0.0 ps,
                                   1,729 s                835 s
legalisation                       -23.0 ps, largest      -19.0 ps, largest
                                   move 35.3 um           move 43.6 um
tree and its repairs               1,755 s, -7.4 ps,      589 s, -1.5 ps,
                                   hold +2.5 ps,          hold +6.1 ps,
                                   1,703 hold buffers     2,294 hold buffers
clock tree check (estimate, no    338 ps, skew 89 ps     340 ps, skew 98 ps
clock wires, see below)
area after the tree                36,672 um2             36,602 um2
first global route (M6 at 0.15)    overflow 40, 2.22 m,   overflow 51, 2.16 m,
                                   -512.6 ps, -305.9 ns,  -547.3 ps, -222.5 ns,
                                   hold -158.3 ps         hold -54.4 ps
================================== ====================== ======================

With the memory moved, the repairs at placement and after the tree took half and a third of the
time, total negative slack at the first global route fell by 27% and the wire by 2.5%, but the
worst path read 35 ps worse.

M6 at global route
------------------

The worst paths of ``flow-pass16`` at its first global route are again lane nets, now with nothing
in their way. One with five pins at y = 69 to 72 um between x = 82 and 145 um was routed north to
y = 128 um, with 100 um of its guides on M5, and read 33.3 fF against 11.6 fF at placement. M2 to
M4 were 44 to 60% used over the die, but in the lanes' band the horizontal edges were full, and the
router went round rather than over. M6 is the widest horizontal layer, only 32% used, and was
derated by 0.15. A first route of the same tree database with M6 not derated
(``flow-pass16-m6``, 6 threads):

================================== ====================== ======================
Figure                             M6 at 0.15             M6 at 0.0
================================== ====================== ======================
overflow                           51 (M2 10, M4 26,      5 (M2 1, M4 2, M6 2)
                                   M6 13)
global route wire                  2.164 m                2.060 m
setup WNS, TNS at SS               -547.3 ps, -222.5 ns   -330.9 ps, -93.8 ns
hold WNS at FF                     -54.4 ps               -0.2 ps
================================== ====================== ======================

The flow now leaves M6 without derating at global route. The other layers keep their derating, which
was set against detailed-routing violations on M2 to M4 (``runs/flow-pass5.rst``).

Repairs at global route
-----------------------

The stage ran in one session on ``flow-pass16``'s tree database, with M6 not derated
(``flow-pass16-grt``, ``FLOW_GRT_ITERATIONS=10``, 8 threads, 2,817 s, 6.3 GB), so every incremental
route saw the other nets' demand. ``flow-pass16-south`` ran the same stage with M6 at 0.15
(5,882 s):

================================== ====================== ======================
Step                               ``flow-pass16-south``  ``flow-pass16-grt``
================================== ====================== ======================
first route                        -512.6 ps, -305.9 ns,  -330.9 ps, -93.8 ns,
                                   overflow 40            overflow 5
``repair_design``                  839 buffers, -439.0    564 buffers, -237.1
                                   ps, overflow 73        ps, overflow 4
``repair_timing``                  to -132.0 ps,          to +0.1 ps, 112
                                   358 endpoints left     buffers, 978 resized
hold repair (RSZ-0064 on both)     8 buffers              4 buffers
after the last incremental route   -198.9 ps, -36.7 ns,   -33.3 ps, -0.08 ns,
                                   hold -45.8 ps,         hold -9.6 ps,
                                   overflow 110, 2.28 m   overflow 4, 2.10 m
area                               36,939 um2             36,741 um2
================================== ====================== ======================

The hold repair stopped within its margin on scan inputs of lane control registers
(``u_polar_decoder.g_lane[3].u_lane.control[74]`` SI, -9.6 ps at FF). The estimate of
``core_clk``'s setup skew at global route is 246.6 ps, from ``pipe_en`` at 503.3 ps to the
partial-sum memories' clock gate at 284.0 ps.

The project's clock-tree check, run on the stage's database with the global routes' parasitics
(run ``flow-pass16-clocks``), reads ``core_clk`` at 505.1 ps of insertion delay with 79 ps of skew,
and the ``m_axis_dec`` port registers 34.8 ps from their mean at SS (limit 30). The 340 ps that
the check had read on the tree stage's estimate were timed without clock wires: it estimated the
wires before it set the clocks propagated, and the estimate leaves an ideal clock's nets out. With
the clocks propagated first the same tree database reads 483.7 ps (``flow-clock-tree-check``,
``runs/flow-clock-tree.rst``), and the check now works in that order. The tree misses the 350 ps
limit by its depth rather than by its wire estimate: the clock of
``u_polar_decoder.u_sort.sum[5][1]`` passes fourteen cells (the input buffer, the root, five levels
of the register tree with two delay buffers among them, a leaf buffer, the gate clone and two
levels under it).

Detailed routing
----------------

``flow/detail_route.tcl`` ran on ``flow-pass16-grt``'s database with the stage's rounds (run
``flow-pass16-route``, 12 threads, 2,967 s, 27.9 GB at its peak), three times faster than the
fifteenth pass's 8,872 s:

===================== ============================ ============================
Round                 Sixteenth pass               Fifteenth pass
===================== ============================ ============================
0                     92,554                       97,854
1                     23,946                       25,518
2                     20,411                       21,188
3                     1,297                        1,161
4                     135                          66
5                     45                           23
===================== ============================ ============================

The 45 left are 16 shorts and 2 cut shorts, 10 metal spacing, 9 end-of-line keep-outs, 4 cut
spacing, 3 end-of-line spacing and 1 recheck. The shorts lie in three places: on M6 over the pin
edge of ``u_llr_mem0`` (x = 153 to 154 um, y = 10 to 13 um, between its read-data nets and once
to VSS), on M2 to M4 beside ``u_llr_mem2`` (x = 246 um, y = 58 to 61 um) and at one gate clone's
leaf net at x = 132 um, y = 57 um. The wire is 1.765 m with 2.39 million vias, and
``check_antennas`` has no rules to apply. Fill took 13 s (``flow/finish.tcl``) and the GDS 22 s.

A second detailed route on the routed database, to clear the 45, was tried in a scratch session
(run ``flow-pass16-route-again``). In a new session the router found no access point for some scan
enable pins of routed flops (DRT-1231, three pins in two attempts), so the wires of all 867 scan
enable nets (21,462 pins) were taken off and the router given three more rounds. It ended at 54
violations (15 shorts), no better, and its database was not used.

Timing on the extracted wires
-----------------------------

``flow/views.tcl`` extracts the routed database with the kit's rules, one corner a session, and
times it in the functional mode (``make views``, first run on a routed pass). Its figures, with
ideal input drives, equal sign-off's to the tenth of a picosecond:

================================== ====================== ======================
Figure                             Sixteenth pass         Fifteenth pass
                                   (``flow-pass16-views``) (``signoff-pass15``)
================================== ====================== ======================
setup WNS at SS, func              -155.4 ps              -345.0 ps
setup TNS at SS, endpoints         -51.8 ns, 1,472        -176.7 ns, 2,479
hold WNS at SS                     +15.2 ps               -26.5 ps
setup WNS at FF                    +187.6 ps              +39.2 ps
hold WNS at FF                     -5.1 ps                -39.1 ps
================================== ====================== ======================

The endpoints that miss are all in the polar decoder: the lanes' control and operand registers,
``polar_paths`` metrics and candidates, and the survivor sort. The worst path starts at the
pointer table's ``own_select[1]``, which reaches the eight lanes through five load buffers and a
long wire of 236.7 ps into ``g_lane[1]``'s operand registers. Its launch clock arrives at 485.3 ps
and its capture clock at 437.7 ps, so 47.6 ps of the miss is clock skew.

Clock tree on the routed wires
------------------------------

The project's clock-tree check on the final database (``make clock-tree``, run
``flow-pass16-route``):

=========================================== ================== ==================
Figure at SS                                Sixteenth pass     Fifteenth pass
=========================================== ================== ==================
core_clk register clock pins, min to max    395.5 to 485.5 ps  399.1 to 620.0 ps
core_clk insertion delay                    516.0 ps           656.9 ps
core_clk skew at the registers              90.0 ps            221.0 ps
port registers from their interface's mean  31.3 ps            32.6 ps
macros from their registers                 27.0 ps            26.9 ps
apb_clk insertion, skew                     133 ps, 9 ps       132 ps, 8 ps
=========================================== ================== ==================

The check fails on the insertion delay (limit 350 ps) and on one ``m_axis_dec`` register 31.3 ps
from its interface's mean (limit 30 ps). No leaf net crosses a memory any more, and the routed
tree is 32 ps later than the tree stage's estimate with its clock wires (483.7 ps) and 11 ps later
than its global routes (505.1 ps). The tree's depth, not the step to the routes, keeps it over the
limit (``runs/flow-clock-tree.rst``).

Hand-off views
--------------

``make views`` ran on the routed pass for the first time (run ``flow-pass16-views``, three sessions
of 72 to 197 s). It wrote the SPEF of each corner (404 MB), the slow and fast timing models, the
abstract LEF, the netlist, the pin list, both modes' SDC with their budgets resolved and without
any ``source`` of an installed file, and the GDS. The fast model's clock-to-output of
``m_axis_dec_tvalid`` starts at 482.6 ps against 785.5 ps in the slow one, so each model carries its
own corner's delays. No tool at the integrator's level has read the views yet.

Sign-off
--------

``signoff run signoff/pucch_decoder.toml -j 6`` ran whole on the routed database (run
``signoff-pass16``, 3,524 s), and ``rtl`` once more alone beside it (``signoff-pass16-rtl``):

========================= =========================================================================
Check                     Result
========================= =========================================================================
lock, size, structure,    pass (154,105 logic cells, 19,949 registers; bench 14 of 14 items with
design, equiv, grid,      19.6 s of simulation; coverage 99.8% of lines, 98.9% of branches; mutants
bench, coverage,          93.3% and 95%; gatesim 20 of 20; power 106.6 mW, 64.1 mW of it the
crossings, placement,     memories; goals: both outline bounds and both cycle counts)
power, macros, parasitics,
corners, gatesim,
constrained, exceptions,
sdc, mutants, goals
clocks                    every item passes (port registers within 41.3 ps of their mean at SS
                          against 55.6 ps, clock-pin slew 33.4 ps at TT against 60 ps); failed on
                          the pending row left from the fifteenth pass, now removed
drc                       no judged marker on 173 of the 864 windows (222,794 markers in 16 rules
                          that stock blocks break too); failed on its stale pending row, now removed
rtl                       error: the kernel stopped Yosys (16.0 GB) for memory beside the other
                          checks; alone it passes, with 1 of 63,717 compare points on 20,000 random
                          cycles (``u_rate_recovery.u_address.side_area[13]``)
ir                        fail: VDD 2.08% (14.6 mV), VSS 2.77% (19.4 mV), both at ``u_psum_mem1``'s
                          supply pins (346.8, 59.2 um)
slack                     open: func setup -155.4 ps at SS (1,472 endpoints), hold -5.1 ps at FF
                          (2 scan inputs, ``u_crc_out.pair_key[3][18]`` to
                          ``u_polar_decoder.pol_metric[123]`` SI) in both modes, removal of
                          ``rst_n`` at ``u_core_reset_sync`` -44.7 ps at SS, -36.0 at TT, -29.0 at
                          FF in shift
electrical                open: 2,659 pins over the 320 ps slew limit at SS, 254 at TT, 211 at FF;
                          one pin 0.3 fF over the capacitance limit at FF
lvs                       open: 11 shorts between nets, every other item passes
routing                   open: 14 shorts and 18 rule items on 44 markers, no open net
record                    open: no row in ``runs/signoff.csv``
========================= =========================================================================

The two worst slew pins, the inverse DFT's ``s1_base[1][30]`` and ``s1_base[0][30]`` D pins at
7.12 and 5.42 ns, and the reset synchronisers' SETN and D pins at 1.3 to 2.7 ns, all hang on one
TIEHIx1 cell's net: synthesis gave every constant-one load one tie cell, and no stage of the flow
gives each load its own (``repair_tie_fanout``). The other slew misses read 0.32 to 0.60 ns, on
nets that ``repair_design`` last saw on the global routes' parasitics.

The removal miss comes from the port budget: in shift the budget of ``rst_n`` counts from the
clock of its reference register (``u_rate_recovery.short_group[0]``, 413.5 ps early at SS), while
``u_core_reset_sync``'s flops are clocked at 456.9 ps, and ``rst_n`` reaches their RESETN pins
39 ps after the port.

The drop is highest at ``u_psum_mem1``, which stands against the east edge. The VSS bumps stand on
a 50 um grid offset by 50 um, so their last column is at x = 300 um, and the next, at 350 um, is
dropped because its 16 um pad would leave the frozen outline. The floorplan's estimate
(``flow-pass16-bumps``) read 0.99% and 1.50%.

ECO on the routed database
--------------------------

``flow/eco.tcl`` was rewritten and tried on the routed database (run ``flow-pass16-eco``, 8
threads): extraction with the kit's rules, a tie cell for every tie load (137 TIEHIx1 and 8
TIELOx1), ``repair_design`` (466 buffers on 401 nets, 108 cells resized) and the hold repair on
the flow SDC (223 buffers for 220 endpoints), then legalisation, the wires taken off the 3,341
nets on 1,339 new, resized or moved cells and on the scan enable nets, an incremental global route
(1,776 nets) and the detailed router. The router's first round reported 3.1 million violations at
20% and 5.5 million at 50%, so the run was stopped after 24 minutes with no database. A detailed
route of the routed database in a new session without the repairs (``flow-pass16-route-again``)
had kept its wires, and an incremental global route of that database with no change left all of
its 2,006,406 guides in place, so neither step alone explains it. The script stays outside the
flow.

The command ran whole a second time on the same database, with this commit's pending rows and
three jobs (run ``signoff-pass16b``, 6,405 s). It ended SIGNOFF OPEN: ``rtl``, ``clocks`` and ``drc``
pass, and ``ir``, ``slack``, ``electrical``, ``lvs``, ``routing`` and ``record`` are open on their
rows. A run with four jobs before it was ended by the kernel for memory when the command's own
process reached 14 GB beside the ``rtl`` proofs.

What was not run
----------------

* No post-route ECO has closed anything on this pass (see above).
* The hand-off views were written, but no tool at the integrator's level has read them.
* The routing check's 14 shorts were not mended. The detailed router's last rounds of the stage
  had not cleared them, and a second route in a new session did not either.
* ``flow-pass16-trial`` and ``flow-pass16-south`` stopped at global route and will not be routed.
* The project's own checks on the routed database ran as listed above. The four-state reset check
  runs on the RTL (``tests/xcheck/run.sh``, ``rtl-pass16-function``) and did not run again.
