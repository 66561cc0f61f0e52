Fifteenth pass: repairs at global route, detailed routing and sign-off
=====================================================================

The fifteenth pass carries the LLR quarter layout and the counter carry flags (RTL of commit
``f4d27d3``, ``runs/flow-pass14.rst``). Its placement, tree and first global route are recorded
there. This record starts from the database that the global-route stage writes before its repairs
(``5_1_grt_unrepaired.odb``: overflow 29, -446.0 ps, TNS -276.3 ns, hold -237.1 ps at FF).

Repairs at global route, resumed
--------------------------------

``flow/global_route.tcl`` takes ``FLOW_GRT_RESUME=1`` to start from that database, so that the
repairs can run again without routing the design again. The run (``flow-pass15-grt-resume``,
``FLOW_GRT_REPAIR=1``, 4 threads, 3,395 s, 4.3 GB) printed the progress of ``repair_timing`` this
time (``-verbose``), and took it to the end:

================================== ====================== ======================
Step                               Setup WNS, TNS at SS   Hold WNS at FF
================================== ====================== ======================
before repair                      -446.0 ps, -276.3 ns   -237.1 ps
``repair_design``: 921 buffers     -281.7 ps, -181.2 ns   -235.4 ps
on 515 nets, 186 resized
``repair_timing``: 373 buffers,    -68.4 ps, -1.33 ns,
3,024 resized (2,258 by Vt),       52 endpoints
63 removed, 20 cloned, 192 swaps
hold repair: 505 buffers           -70.2 ps, -1.59 ns     +10.0 ps
================================== ====================== ======================

Area after the repairs: 36,902 um2. The 52 endpoints left were 21 ``psum_base_select`` registers
of ``polar_pointers`` (up to -70.2 ps), lane operand registers, two metric registers of
``polar_paths`` and the partial-sum memories' read address. The worst path runs from
``op_stage[0]`` through the pointer decision to a net that crosses the die in four wire buffers of
95 to 123 ps each and fans out, through five load buffers, to the ``psum_base_select`` registers;
its capture clock arrives 45 ps before the launch clock.

The incremental routes were wrong in one respect. Read from the database in a new session, the
other nets' routes add no demand to the router's grid: after ``repair_design`` the incremental
route reported 2.46% usage (the 1,249 nets that it took up), against 39% in the session that
routed the design, and after the hold repair 3.11% (1,732 nets). So the nets that the repairs
changed were routed as if the die were empty, and no overflow figure of that database is the
design's. The resumed stage now routes the whole design again once its repairs are done. On this
pass that block ran as a session of its own on the stage's output (``flow-pass15-grt-full``,
10 rounds, 8 threads, 2,365 s, 5.9 GB), since the repairs had started before it was written:

================================== ====================== ======================
Figure                             Incremental routes     Whole design routed
                                                          again
================================== ====================== ======================
overflow                           not known              37 (M2 5, M3 2, M4 10,
                                                          M5 1, M6 18, M7 1)
global route wire                  2.14 m                 2.22 m
setup WNS, TNS at SS               -70.2 ps, -1.59 ns     -270.1 ps, -62.8 ns
hold WNS at FF                     +9.9 ps                -26.9 ps
core_clk setup skew                325.9 ps               198.6 ps
================================== ====================== ======================

The same netlist reads 200 ps worse once every net is routed with the others' demand. The repairs
had been made against routes that the full route does not keep: in the lanes' band, where the
routes detour, what a net costs depends on the order and the demand that the router sees. The
lane nets of the worst paths before repair are an example: a stage register's output with seven
pins in a 70.7 um box came out at 35.5 fF routed, against 16.7 fF in the placement's estimate, and
its guides climb 40 um north of the box on M5 before they return. Clock leaf nets detour too:
``clknet_1_0__leaf__161085__clone1``, five pins in a 25.3 um by 3.2 um box, had 202 um of guides,
and the eight ``operand_b[4]`` registers of lane 2 behind it had 713 to 725 ps of insertion
delay at SS against about 400 ps elsewhere (613 clock pins over 500 ps), which sets the 325.9 ps
of setup skew above.

That clock net straddles the history memory. ``u_hist_mem`` stands from x = 106.1 to 122.8 um
and from the south edge to y = 86.2 um; the net's driver, its parent and the gate clone
``_161085__clone1`` that feeds them lie west of it at x = 101.6 to 102.9 um, and the four
registers east of it at x = 125.6 to 128.2 um, above ``u_llr_mem0``. Its guides run north on M2
and M3 to y = 102.6 um, past the memory's top, and back south. Neither the gate cloning of
``flow/cts.tcl`` (``gate_span`` 40 um) nor the tree builder looks at the memories when it groups
sinks, so a group can have members on both sides of one.

Detailed routing went ahead on the database routed whole (overflow 37), since its overflow and
slack are the design's. The flow's stage that routes and repairs in one session, whose incremental
routes see the whole design's demand, was started on the same tree database beside detailed
routing on three threads (run ``flow-pass15-grt-session``). Its route came out the same as the
first (overflow 29, -446.03 ps); it was stopped in ``repair_timing`` at its 560th iteration so that
the work could land, and wrote no repaired database.

Gate clones on one side of each memory
--------------------------------------

``split_compact`` (``flow/clusters.tcl``), which groups each clock gate's sinks for the gate clones
of ``flow/cts.tcl``, now cuts a group that has members on both sides of a memory at the memory's
centre line, once the group is within ``gate_fanout`` and ``gate_span``. The cloning part of
``flow/cts.tcl`` was run alone, before and after the change, on the fifteenth pass's placed
database (``3_place.odb``), and the groups counted (run ``flow-pass15-clones``):

================================================ =========== ===========
Figure                                           Before      After
================================================ =========== ===========
gate clones added                                937         955
clone groups with members on both sides of a     12          0
memory
clone groups whose spread overlaps a memory      21          16
================================================ =========== ===========

The tree below each clone, the tree stage's repairs and everything after it have not run with this
change yet: the fifteenth pass was built before it, and its routed figures below do not include it.

Detailed routing
----------------

``flow/detail_route.tcl`` on the database routed whole (run ``flow-pass15-route``, 12 threads,
8,872 s, 28.6 GB at its peak), with the stage's five rounds:

===================== ============================ ============================
Round                 Fifteenth pass               Eleventh pass
===================== ============================ ============================
0                     97,854                       85,010 at 100%
1                     25,518                       29,868
2                     21,188                       25,402
3                     1,161                        2,512
4                     66                           2,679 (its last)
5                     23                           (not run)
===================== ============================ ============================

The 23 left are 14 metal spacing (11 of them on M3, mostly a signal beside a supply rail), four
shorts on M2 between signal nets (one of them an ``u_llr_mem1`` read-data net), three end-of-line
keep-outs, one end-of-line spacing and one cut spacing on V3. The wire is 1.859 m with 2.45 million
vias. The kit's technology LEF has no antenna rules, so ``check_antennas`` reports nothing
(``antenna.rpt`` is empty), as on every pass.

The eleventh pass's global route had overflowed by over 1,000 in the lanes' band; this one's by 37,
and its detailed route converges in the rounds that the stage allows. Fill and the views took 29 s
(``flow/finish.tcl``) and the GDS about a minute.

Clock tree on the routed wires
------------------------------

The project's clock-tree check (``scripts/checks/clock_tree.tcl``) estimated the wires from
placement on every database, so on the routed fifteenth pass it repeated the tree stage's figures
(core_clk insertion 339 ps, skew 96 ps). It now extracts a routed database with the kit's rules, as
the post-route ECO does, and reads it through a SPEF (run ``flow-pass15-clocks``):

=========================================== ================== ==================
Figure at SS                                Placement estimate Extracted, routed
=========================================== ================== ==================
core_clk register clock pins, min to max    (tree stage)       399.1 to 620.0 ps
core_clk insertion delay                    339 ps             656.9 ps
core_clk skew at the registers              96 ps              221.0 ps
port registers from their interface's mean  21.6 ps            32.6 ps
macros from their registers                 16.2 ps            26.9 ps
apb_clk insertion, skew                     108 ps, 8 ps       132 ps, 8 ps
=========================================== ================== ==================

The check fails on the insertion delay (limit 350 ps) and on one ``s_axis_ant`` register 32.6 ps
from its interface's mean (limit 30 ps). The latest register pin sits behind ``u_llr_mem1``'s
group. The routed clock takes about 140 ps more than the tree stage timed, and its spread doubles,
which is the detour of the leaf nets seen at global route.

Sign-off on the routed pass
---------------------------

``signoff run signoff/pucch_decoder.toml`` ran on the routed database in four groups side by side,
each with ``--only`` and its own ``--out`` (run ``signoff-pass15``): timing and layout
(``-j 4``), logic (``-j 2``), the decks (``-j 2``) and routing. The eleventh pass's whole run had
taken three hours with four jobs, most of it in the DRC deck and the routing check.

========================= =========================================================================
Check                     Result
========================= =========================================================================
size, structure, design,  pass
equiv, crossings
placement, grid,          pass
parasitics, power,
corners
slack                     open: func setup -345.0 ps at SS (2,479 of 43,076 endpoints, 176.7 ns in
                          all), -103.2 ps at TT (56), met at FF (+39.2 ps); shift setup met; hold
                          -26.5 ps at SS (35), -33.0 ps at TT (218), -39.1 ps at FF (399) on
                          ``pol_metric`` to ``u_crc_out.slot_held`` paths, in both modes; removal
                          of ``apb_presetn`` at the APB reset synchronizer -24.0 ps at SS in shift
electrical                open: 2,476 pins over the slew limit at SS, 476 at TT, 416 at FF, the
                          worst the inverse DFT's ``s1_base[*][30]`` registers at 8.41 ns; one or
                          two pins over the capacitance limit (up to 29.5 fF against 23.04 fF)
lvs                       open: 3 shorts between signal nets, the detailed route's M2 shorts; every
                          other item passes
routing                   open: 4 shorts; the first run's rules item was stopped by the kernel for
                          memory (openroad exited with -9) beside the other groups, and the check
                          was run again alone
========================= =========================================================================

The worst setup path at SS runs inside lane 2, from ``node_out[12][2]`` to ``rate0_high[6]``. On
the eleventh pass the same command had read -1,055.5 ps at SS and hold -246.3 ps, with 217 shorts.
The drop (ir), clocks, sdc, constrained, exceptions and macros in the first group, the gate-level
bench in the second, the DRC deck in the third and the second routing run (at its thirteenth tile)
had not reported after about an hour, and were stopped unfinished so that the work could land.
``rtl``, ``bench``, ``coverage`` and ``mutants`` were not run on this pass.

The project's own checks on the routed database (``scripts/checks``, ``scripts/scan_shift.sh``,
``tests/xcheck/run.sh``): utilization 51.76%, keep-outs, pin sides, macro orientation, routing
layers (177,816 routed nets on M2 to M7), scan chains and SLVT share (10.8%) pass; the scan shift
passes through all 16 chains (19,941 flops); the four-state reset check passes; the clock-tree
check fails as above.
