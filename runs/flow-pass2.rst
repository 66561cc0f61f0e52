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

Global route
------------

The global routing stage of commit cf0ec39 ran with ``FLOW_GRT_REPAIR=0`` and 12 threads in 1,239
s, most of it in pin access. A rehearsal of the stage on the tree of ``flow-cts-tree`` had spent
over an hour in ``repair_design`` on global-route parasitics without ending, and was stopped. Five
congestion rounds at a capacity derated by 0.10 left::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1542077        767686           49.78%             6 /  1 / 2250
  M3             1961261        861347           43.92%             1 /  4 / 113
  M4             1499642        522624           34.85%             7 /  1 / 5579
  M5             1497891        344362           22.99%             1 /  4 / 38
  M6             1122694        330122           29.40%             5 /  0 / 2441
  M7             1340352         91468            6.82%             0 /  2 / 21
  Total          8963917       2917609           32.55%            20 / 12 / 10442
  [INFO GRT-0018] Total wirelength: 2006447 um

The wire is 2.0 m, against 3.9 m before the synthesis buffers were removed. Nearly all of the
overflow lies in 20 um bins between x = 260 and 320 um and y = 0 and 120 um, with up to 2,300 a
bin beside the partial-sum memories. The congestion report names the nets of polar lanes 4 to 7
and the LLR memories' read data there, in gcells whose horizontal capacity the memory pair's
blockages cut to 3 to 5 tracks. The pair's shared pin channel (12 um) opens only to the south,
because the memories stand against the notch.

Setup read -569 ps and TNS -1,308 ns with global-route parasitics, and hold -182 ps.

Trial sign-off
--------------

To find faults of the configuration and the final stages before the routed database, the fill,
GDS and view stages and ``signoff run`` ran on a copy of the global-routed database. They showed:

- Fill stopped on DPL-0050 (no filler for the RVT cells). The fill list now holds the cells of every
  threshold voltage, and 250,540 fillers were placed in 24 s.
- Detailed routing stopped on DRT-0509, since the router no longer takes its layers as options.
  The stage now sets them with ``set_routing_layers``.
- The written netlist tied ``scan_out[0]`` to a constant, because the constant net that the RTL gave
  it kept the port's name after the stitch. The final stage renames such nets.
- ``structure`` asked for the 22 unused APB write-data bits and the tied ``apb_pready`` to be listed.
  Both are now in the configuration with their reasons.

The run was stopped after the first groups, when memory ran short beside detailed routing. Its
routing, timing and deck checks could not judge an unrouted database, and are not figures of
this pass.

Detailed route
--------------

The detailed routing stage of commit 07938ac started on the global-routed database with 12 threads.
Its first run, with five rounds, reached 108,226 violations at 80% of round 0 after 33 minutes and
was stopped so that a shorter run could end in the session. The second, with
``FLOW_ROUTE_ITERATIONS=1``, ended round 0 after 48.5 minutes (8 h 55 min of processor time, 25 GB
at its peak)::

    Completing 100% with 136657 violations.
  [INFO DRT-0199]   Number of violations = 153076.
  Total wire length = 1724238 um.
  Total number of vias = 2326885.

The router then started round 1, because the option counts from round 0, and the run was stopped
when the session's time ran out. No routed database was written, so fill, the GDS, the views and
the whole sign-off run did not run on this pass. Where the violations lie was not read.
