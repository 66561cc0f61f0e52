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
