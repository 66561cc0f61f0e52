Second pass towards GDS
=======================

The second pass starts from the frozen RTL with the combiner's two-stage product. ``make place`` ran
on a clean clone of commit 8810aef with 8 threads. The later stages ran with the scripts of the
commits named below, each stage by itself on the database before it.

Placement
---------

Synthesis gave 160,086 cells (30,924 um2 of cells and macros). Global placement removed 14,066 of
ABC's buffers, ``repair_design`` inserted 7,232 and ``repair_timing`` took 3,633 s to bring setup from
-840 ps to -312 ps::

      final |       8 |    1785 |       61 |      3 |    22 |    +0.0% | -312.181 |  -284282.9 |  -740462.1 |   8479 | u_polar_decoder.g_lane\[6\].u_lane.stage2\[0\]\[1\]$_DFFE_PP_/D

Detailed placement read the SDC of commit bfb0e1f, with the test controls bounded to nine periods,
and gave WNS -312 ps and TNS -534 ns on 33,611 um2. The worst paths lie inside the polar decoder's
lanes.

Clock tree
----------

The tree stage of commit 29f0a3e ran twice on that placement. With its setup repair (50 passes) it
was still in the first pass after 80 minutes and was stopped. With ``FLOW_LATE_REPAIR=0`` it took
1,462 s:

=================================== ==================
Figure                              Value
=================================== ==================
clock gate clones                   25
delay buffers for latency balancing 227
SI pins moved by the scan order     18,319
hold misses before repair           3,003 (-140 ps)
hold buffers                        8,601, none left
setup WNS, TNS after the tree       -504 ps, -971 ns
cell and macro area                 34,985 um2
=================================== ==================

The worst setup path still ends on a clone of the polar decoder's clock gate, whose clock arrives
at 201 ps while the registers that feed its enable are clocked at about 719 ps.
