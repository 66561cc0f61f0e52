Eleventh pass routed
====================

The eleventh pass (``runs/flow-pass10.rst``, RTL of commit 16d8999) went from its global route to
GDS without the repairs at global route, so that a whole sign-off run could read a routed database
of the current floorplan and RTL. Its global route, read before the repairs, had 2,350 overflow and
-742.8 ps at SS. Detailed routing ran on 12 threads with ``FLOW_ROUTE_ITERATIONS=3``, which gives
the router four rounds.

Detailed routing
----------------

Pin access took 11 minutes. The rounds went as follows:

===== =========== ========= ============
Round Violations  Time      Peak memory
===== =========== ========= ============
1     108,321     37 min    26.8 GB
2     30,844      36 min    27.5 GB
3     26,089      29 min    27.5 GB
4     2,679       14 min    27.5 GB
===== =========== ========= ============

The fourth round cut the violations by 90%. The eighth pass's run had been stopped after its third
round, so the note in ``runs/flow-pass10.rst`` that this floorplan does not route clean in five
rounds was drawn too early. The stage took 7,918 s and 28.2 GB in all, and left 1.92 m of wire.

The 2,679 violations left are 941 end-of-line keep-outs, 714 shorts, 508 spacing, 198 end-of-line
spacing, 167 rechecks, 138 cut spacing and 13 cut shorts, on M2 (838), M3 (613), M6 (530) and M4
(381). By 40 um square (x across, y up, in um)::

    y \ x    0   40   80  120  160  200  240  280  320
    200      .    .    8    1    2    .    .    .    .
    160     11    5    .    1    2    .    .    .    .
    120     10    8    5   22   32    .    .    .    .
     80      1    .   24   54   38  502   86   40    4
     40      .   13   21   27  367  550   96    2    9
      0      .   11   12    .  629    .   42    1   43

Most lie in the first LLR channel (x = 160 to 200 um, y = 0 to 40 um) and in the lanes' band above
``u_llr_mem1``, the two regions of the global route's overflow. The twelfth pass
(``runs/flow-pass12.rst``) takes the logic out of the channels.

Finishing
---------

The finishing stage placed 261,154 fill and decap cells, renamed the constant net that keeps the
name ``scan_out[0]``, and wrote the database, DEF and netlist. The GDS took about a minute. The
project's own checks on the final database:

=============================== ========================================================================
Check                           Result
=============================== ========================================================================
utilization (floorplan)         PASS, 51.99% of 62,386 um2
keep-outs                       PASS, no cell in the notch or a macro halo
pin sides                       PASS, 154 south, 68 on the upper arm's west edge, 83 on the notch
macro orientation               PASS, R0 and MY only, pins facing logic
routing layers                  PASS, signals on M2 to M7 (173,823 routed nets)
scan chains                     PASS, 16 chains, at most 1,316 flops, one clock each
SLVT share                      PASS, 10.3% of 171,834 logic cells
scan shift (``scan_shift.sh``)  PASS, 16 chains and 19,930 flops flushed on the final netlist
clock tree (``clock_tree.tcl``) PASS, core_clk 339 ps and 90 ps of skew, memories within 22.4 ps
four-state reset check          PASS
=============================== ========================================================================

The SLVT check counted fill and decap cells as cells until this pass, which read 9.8% on this
database. It now counts logic cells only, and fails once its limit is set to 5% (10.3% read). The
clock tree check estimates wires from placement, so its figures equal those of the tree stage. The
routed clock is judged by the sign-off run below.

Whole sign-off run
------------------

``signoff run signoff/pucch_decoder.toml -j 4`` read the routed eleventh pass from a checkout of
this pass's RTL with the bench of the ``polar_lineage`` change (run ``signoff-pass11``), beside the
twelfth pass's stages. Each line is the command's own, with its time from the start of the run:

=============== ======= ================================================================== ========
Check           Result  Figure                                                             Time
=============== ======= ================================================================== ========
lock            PASS    2 of 2                                                             0 s
size            PASS    2 of 2                                                             80 s
structure       PASS    7 of 7; one listed constant output, 22 listed unread inputs        117 s
design          PASS    14 of 14                                                           136 s
equiv           PASS    6 of 6                                                             290 s
rtl             ERROR   Yosys was stopped by the kernel at 17.3 GB while other checks ran  377 s
grid            PASS    7 of 7                                                             450 s
coverage        PASS    3 of 3                                                             945 s
bench           PASS    14 of 14                                                           1,360 s
placement       PASS    4 of 4                                                             1,671 s
lvs             OPEN    217 shorts between nets, VDD and VSS to signal nets among them     2,714 s
power           PASS    4 of 4, 106 mW                                                     4,083 s
crossings       PASS    7 of 7                                                             4,627 s
electrical      OPEN    1 of 13: slew and capacitance in both modes at every corner        5,387 s
parasitics      PASS    3 of 3                                                             5,398 s
slack           OPEN    33 of 45                                                           5,406 s
corners         PASS    11 of 11                                                           5,411 s
ir              FAIL    2 of 3: VDD 1.80% (12.6 mV), VSS 1.20% (8.4 mV), both within 2%;   5,456 s
                        the third item asks to remove the drop's pending row
gatesim         PASS    20 of 20, on the synthesized and the final netlist                 5,576 s
exceptions      PASS    3 of 3                                                             6,728 s
clocks          OPEN    14 of 16: clock slew at TT in both modes                           6,730 s
constrained     PASS    19 of 19                                                           6,730 s
sdc             PASS    21 of 21                                                           6,730 s
macros          PASS    15 of 15                                                           6,868 s
routing         OPEN    4 of 35 rule items; cut shorts and cut spacing among them          10,351 s
drc             FAIL    3 of 15; 181 markers in 12 rules on 180 of 900 windows, M4 most    10,572 s
                        (58 bends, 70 spacing); 232,280 markers in 17 rules that stock
                        blocks break too are not judged
mutants         PASS    28 of 30 (93.3%) and 19 of 20 (95%); survivors 2, 25 and 97        10,933 s
goals           PASS    2 of 2                                                             0 s
record          ERROR   ``runs/signoff.csv`` has no row; no run has used ``--record``       0 s
=============== ======= ================================================================== ========

The verdict line read ``SIGNOFF FAIL``: 20 passed; rtl, ir, drc and record failed; routing, lvs,
slack, clocks and electrical open. Mutants 11 and 105 are caught by the ``polar_lineage`` jobs in
this draw.

``frozen`` and ``rebuilt`` had nothing to judge, and ``antenna`` is N/A, because the kit has no
antenna rules. OPEN marks a check whose failures all stand on the pending list.

The drop check passes on both rails for the first time, with the VSS bump column above the
partial-sum pair. Its only failing item asks to remove the pending row, which is removed. The
``rtl`` check did not run to a verdict, so it stands as an error of this run, not as a pass. It
passed on the same pass's tree database (``signoff-pass11-tree``), whose netlist the routing
changed only by fill cells and the renamed constant net.

Timing per mode and corner, on the command's own extraction:

=============== =================== ================== ==========================================
Mode, corner    Setup WNS           Hold WNS           Worst paths
=============== =================== ================== ==========================================
func SS         -1,055.5 ps (4,062  -246.3 ps (40      setup: a lane's ``stage3`` register to its
                of 42,840, -561 ns) endpoints)         ``stage2`` register; hold: a lane control
                                                       register's QN to an operand register's SI
func TT         -570.0 ps (470)     -219.6 ps (58)     the same
func FF         -317.6 ps (124)     -209.6 ps (125)    the same
shift SS        met                 -246.3 ps (40)     hold as in func; removal of ``rst_n`` at
                                                       the core reset synchronizer -33.9 ps
shift TT, FF    met                 -219.6, -209.6 ps  removal -29.3 and -25.4 ps
=============== =================== ================== ==========================================

Electrical: 7,672 pins over the slew limit at SS (2,301 at TT, 1,483 at FF), the worst 12.1 ns
on the inverse DFT's butterfly registers, and 69 to 76 pins over the capacitance limit, up to
83 fF on a lane register's output. Clocks: 46 of 19,934 clock pins see up to 243.8 ps of slew at TT
against 60 ps; port skew now passes. Against the fifth pass's run, setup is about the same at SS,
hold is worse on the register-to-SI paths that cross the lanes' band, and LVS has 217 shorts
instead of 935.
