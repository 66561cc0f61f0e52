Placement of the frozen netlist
===============================

The fixed RTL (commit acbba29, 160,083 cells after synthesis, 18,981 scan flops) went through the
flow to detailed placement on the frozen L. Two things decided how: the placer's timing rounds did
not end in reasonable time, and ``repair_design`` stalled on ``scan_en``.

Scan enable
-----------

With every SE pin on ``scan_en`` from the scan swap on, the net had about 19,300 pins. On the CI
placement of commit 4506cab, ``repair_design`` printed its first line and then stayed for over 75
minutes in one net's repair. A stack trace showed it rebuilding a Steiner tree by Prim-Dijkstra in
``EstimateParasitics::updateParasitics`` after each buffer::

  #1 pdr::primDijkstra(...)
  #2 stt::SteinerTreeBuilder::makeSteinerTree(...)
  #6 est::EstimateParasitics::updateParasitics()
  #7 rsz::RepairDesign::repairNet(...)

SE now stays open through global placement, and the scan stitch joins every open SE pin to
``scan_en`` and cuts the net by location into a buffer tree of 24 loads a buffer (806, 34 and 2
buffers on three levels). On the same placement, ``repair_design`` then finished in about six minutes.

Timing rounds
-------------

``global_placement -timing_driven`` was run twice on the frozen netlist and stopped both times:

- with SE on ``scan_en`` and the net marked dont_touch, the first timing round spent over 20 minutes
  in ``repair_design`` on a net with a very deep parasitic tree,
- with SE open, the first timing round ran for 54 minutes, most of it in ``Rebuffer::fullyRebuffer``,
  without ending.

The flow therefore places without timing weights by default (``FLOW_GPL=timing`` keeps them), and
repair does the timing work after placement.

Results
-------

The run is ``make FLOW_GPL=routability place`` on a clean clone of commit 835f262, whose flow equals
the default of later commits. Slacks are at the slow corner with placement parasitics and ideal
clocks.

================== ========== ============ ============ ==========
Stage              Time (s)   WNS (ps)     TNS (ns)     Area (um2)
================== ========== ============ ============ ==========
global placement   664
scan stitching     32
repair_design                 -1,878       -1,858
repair_timing      2,218      -1,014       -1,321       35,212
detailed placement 103        -1,007       -1,294       35,212
================== ========== ============ ============ ==========

``repair_timing`` stopped with 10,846 endpoints still failing (RSZ-0062). The worst path, before
repair, runs inside the combiner from a sample register through the complex multiply into ``m_ir``.
Two gates on it drive long wires::

  6   15.0  630.2  864.4 v _154438_/Y (INVx1_ASAP7_75t_R)
  1   22.8  899.2 2364.5 ^ _164054_/Y (NAND3x1_ASAP7_75t_R)

The same unit keeps +75 ps at ideal wires alone, so the loss is in the wires: without timing weights
the placer spreads the combiner's multipliers over the upper arm.

After detailed placement the failing endpoints fall by unit as follows (hold before the tree reads
-11 ps at the fast corner):

=================== =========
Unit                Endpoints
=================== =========
``u_polar_decoder`` 5,250
``u_deprecoder``    1,765
``u_combiner``      1,092
``u_rate_recovery`` 813
``u_rm_decoder``    513
``u_wgt_slice``     316
``u_demapper``      312
``u_front_ctrl``    171
``u_core_crossing`` 164
``u_ant_slice``     141
others              230
=================== =========

After repair the same combiner path still carries eleven buffers that repair put on its long wires.

What follows
------------

- The combiner, the inverse DFT and the polar lanes need placement that keeps each datapath together,
  by timing weights that end in reasonable time or by regions per unit, and more margin than the
  +75 to +131 ps that they keep at ideal wires.
- The wiring demand (``runs/flow-grt-congestion.rst``) has to come down before routing.

Not checked: hold, which waits for the clock tree, and the fast corner.
