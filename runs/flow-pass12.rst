Twelfth pass: logic out of the LLR pin channels
===============================================

The eleventh pass's global route overflowed 2,350 times, most of it over ``u_llr_mem1`` next to the
first channel (``runs/flow-pass10.rst``). Reading the nets of that region in its congestion report
showed where the demand came from. The global placer had filled each LLR channel to about 40% with
lane and crossbar logic:

========== ======= ========== ===================================================
Channel    Cells   Cell area  Most common cells
========== ======= ========== ===================================================
first      5,362   561 um2    AO21 803, OA211 763, BUF 662, AND3 586, AO221 440
second     5,126   624 um2    INV 467, AND3 466, BUF 444, AO21 434, XNOR2 433, SDFH 309
========== ======= ========== ===================================================

The crossbar's first mux stages sat low in the first channel, beside the read-data pins, and their
outputs ran to the next stage in the second channel, 77 um east, straight across ``u_llr_mem1`` and
``u_llr_mem2`` at y = 15 to 25 um. Over a memory M6 is the only horizontal layer. Lane logic (XNOR2,
MAJ and 309 flops) took the second channel's tracks as well.

Fix
---

A soft blockage now covers the body of each LLR channel, from the core's bottom edge to the mouth,
between the two memories' halos, and the global placer may fill at most ``channel_density`` of its
sites. Legalisation ignores soft blockages, so the hold buffers on the memory inputs and the repair
buffers may still go there. The partial-sum channel is left open, since it showed no overflow. The
seventh pass had shown that a channel sealed at both ends makes the placer diverge
(``runs/flow-pass7.rst``), so the body is only thinned.

Global placement probe
----------------------

Each setting was placed from the eleventh pass's floorplan database (same netlist) on 3 threads,
and the placement was routed globally with the flow's layer derating and 10 congestion rounds on 2
threads, before scan stitching, repair and the tree:

========================= ============== ============== ==============
Figure                    Open channels  10%            25%
========================= ============== ============== ==============
placer iterations         2,184          1,642          2,051
half-perimeter wire       1.258 m        1.334 m        1.435 m
routed wire               1.97 m         2.06 m         2.18 m
overflow M2               118            104            124
overflow M3               19             214            13
overflow M4               314            188            258
overflow M6               237            36             54
overflow, all layers      698            583            463
========================= ============== ============== ==============

By 20 um square (x across, y up, in um), the open channels and the 25% setting::

    open channels                              25%
    y \ x  160  180  200  220  240            y \ x  160  180  200  220  240
    100      2    2   19    5    1            100      1   15   23    2    3
     80      .    8   31   15    1             80      .   26   48    1    1
     60      .   12   60   22    2             60      .   11   55    1    .
     40      .  127   29   23    4             40      .   28   44    1    1
     20      .  153    .    1    2             20      .    1    3    .    .
      0      .   91    8    .    1              0      .    1    .    .    .

The channel's squares (x = 180 um, y = 0 to 60 um) fell from 371 to 3, and M6 over the memories
from 237 to 54. At 10% the placer left new vertical overflow at the notch edge (y = 120 to 140 um),
which the other two placements did not have. The pass goes on at 25%. What is left lies in the
lanes' band above ``u_llr_mem1``, where every read-data bit runs to lanes that the placer spread
from x = 72 to 318 um.

The pass
--------

The 25% placement went on through scan stitching, repair, detailed placement, the tree and a
global route of 10 rounds without the repairs at global route, all on 4 threads, beside the
eleventh pass's detailed routing and its sign-off run (run ``flow-pass12``):

================================== ================== ==================
Figure                             Eleventh pass      Twelfth pass
================================== ================== ==================
repair                             1,938 s, 8 threads 3,377 s, 4 threads
placed WNS and TNS, ideal clocks   -8.7 ps, -0.02 ns  -6.5 ps, -0.01 ns
after the tree, setup              -3.9 ps            -3.0 ps
after the tree, hold at FF         +4.2 ps            +2.5 ps
hold buffers                       1,224              1,783
area after the tree                36,380 um2         36,603 um2
global route overflow              2,350              1,114
overflow M2, M4, M6                (not kept)         216, 676, 202
global route wire                  2.29 m             2.44 m
WNS and TNS at global route        -742.8 ps, -302 ns -993.1 ps, -267 ns
hold WNS at global route           -224.0 ps          -116.2 ps
================================== ================== ==================

Overflow by 20 um square::

    y \ x  140  160  180  200  220  240
    100      .    5   62  106    9   15
     80      .    .   81  174   11   19
     60      2    1   45  178   26   39
     40     55    2   58   90   13   17
     20      7    .   25    7    .    .
      0      .    .   30    .    .    .

The first channel's squares carry 55 to 85 now, against 264 to 455. What is left lies in the lanes'
band over ``u_llr_mem1`` (x = 180 to 220 um, y = 40 to 120 um).

Timing at global route
----------------------

Setup at global route is worse than on the eleventh pass, although the overflow halved. The worst
paths now start at the LLR memories' read data. A probe on the twelfth pass's global route (SS
only, ``estimate_parasitics -global_routing``) read the worst one::

    Fanout    Cap   Slew  Delay   Time   Description
                      507.7  507.7   clock network delay (propagated)
         8  121.4   60.2  239.8  747.5 ^ u_polar_decoder.u_llr_mem3.u_macro/rd_out[149]
         1    0.8   21.1 1444.6 2192.0 ^ _296988_/Y (AO221x1_ASAP7_75t_L)
         ...
                                 2527.3   data arrival time
                                 -993.1   slack (VIOLATED)

The read-data bit drives eight crossbar inputs, one in each lane, through 121 fF of routed wire,
and the wire alone takes about 1.4 ns. On the same database with placement estimates the probe read
-3.2 ps, so placement and its repair never saw this load. Of the 60 worst endpoints, 18 are lane
operand registers fed by the crossbar and the rest are lane-internal stage registers. The lanes'
named cells spread from x = 72 um (lanes 0 and 1) to 318 um (lanes 6 and 7), so each read-data bit
spans about 250 um.

The read data need buffering that follows the routes, or a shorter reach.

Repair at global route
----------------------

The repairs at global route then ran on this pass's global route with ``FLOW_LATE_REPAIR=0``, to
see whether, with half the overflow, the rebuffered nets route better than on the tenth pass.
``repair_design`` took about 70 minutes and added 1,263 buffers on 640 nets. After the incremental
route the pass read:

=============================== ================ ================
Figure                          Before repair    After repair
=============================== ================ ================
overflow                        1,114            1,547
overflow M2, M4, M6             216, 676, 202    399, 800, 311
setup WNS and TNS at SS         -993.1, -267 ns  -994.9, -290 ns
hold WNS at FF                  -116.2 ps        -141.6 ps
=============================== ================ ================

As on the tenth pass, the new buffers' nets were routed into the same band and nothing was gained.
The run was stopped before its hold repair.

Thirteenth pass: a wire-length limit in the placement repair
------------------------------------------------------------

The placement's repair now calls ``repair_design -max_wire_length 80`` (um), so that no net is left
unbuffered over a reach that its global route may stretch 2.6 times. The pass starts from the
twelfth pass's scan-stitch database (run ``flow-pass13``). The repair added 13,140 buffers on 5,750
nets in place of 9,673 on 3,880, some of them over the memories, where legalisation could not reach
a row within its default 27 um, so detailed placement may now move a cell 1,000 sites and 200 rows
(39.5 um at most on this pass). Figures, on 4 threads:

================================== ================== ==================
Figure                             Twelfth pass       Thirteenth pass
================================== ================== ==================
placed WNS and TNS, ideal clocks   -6.5 ps, -0.01 ns  -1.8 ps, -0.003 ns
area after placement               35,382 um2         35,917 um2
after the tree, setup and hold     -3.0 ps, +2.5 ps   -8.3 ps, +1.9 ps
hold buffers                       1,783              1,952
area after the tree                36,603 um2         37,157 um2
global route overflow              1,114              1,277
global route wire                  2.44 m             2.48 m
WNS and TNS at global route        -993.1 ps, -267 ns -460.7 ps, -250 ns
hold WNS at global route           -116.2 ps          -96.2 ps
================================== ================== ==================

The worst slack at global route halves, for 1.5% more area and 163 more overflow. TNS moves little,
so most failing endpoints are still lane paths in the crowded band. The worst paths of this pass
were not read before this record was written.
