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
clock tree check (estimate)        338 ps, skew 89 ps     340 ps, skew 98 ps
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

The project's clock-tree check, run on the stage's database with the global routes' parasitics in
place of the placement estimate (a copy of ``scripts/checks/clock_tree.tcl`` with
``estimate_parasitics -global_routing``), reads ``core_clk`` at 505.1 ps of insertion delay
against 340 ps on the tree stage's estimate, with 79 ps of skew, and the ``m_axis_dec`` port
registers 34.8 ps from their mean at SS (limit 30). The tree is therefore built against clock wires
far lighter than the routes give it, as on the fifteenth pass (656.9 ps once routed and extracted),
and the insertion limit of 350 ps will not be met by this tree. The tree is also deep: on the
placement estimate the clock of ``u_polar_decoder.u_sort.sum[5][1]`` passes fourteen cells (the
input buffer, the root, five levels of the register tree with two delay buffers among them, a leaf
buffer, the gate clone and two levels under it) and arrives at 465.1 ps.

What was not run
----------------

* Detailed routing of ``flow-pass16-grt``'s database was started on 12 threads only to read its
  first round, and stopped after it so that the work could land (``flow-pass16-drt-probe``): 92,554
  violations after round 0 in 13 min 46 s (the fifteenth pass had 97,854), 2,456 of them shorts on
  M6, and 1.77 m of wire. The pass's detailed routing is still to be run whole.
* Fill, the GDS and the hand-off views of this pass have not run, so neither the
  whole sign-off run nor the project's routed checks (scan shift, clock tree on the extracted
  wires, the four-state check on the final netlist) judge it yet. ``5_1_grt.odb`` of
  ``flow-pass16-grt`` is the start of the next stage.
* The move of the history memory and the M6 setting were judged at global route only. The
  detailed router's violations on M6, and the timing of the memory's read data to ``crc_out`` once
  routed, are not known.
* The flow's own checks ran on this pass's floorplan and scan-stitch databases (utilization,
  keep-outs, pin sides, macro orientation, routing layers, chains, SLVT 6.4%, constrained on both
  SDCs) and pass, and ``signoff run --early`` on its stitched database passes its four checks. The
  floorplan and the scan stitch of ``flow-pass16`` ran before the floorplan step's sizing moved
  into ``flow/outline.tcl``, whose outline is the same to the nanometre.
* ``flow-pass16-trial`` and ``flow-pass16-south`` stopped at global route and will not be routed.
