Synthesis buffers removed before placement
==========================================

The placed timing of ``flow-place-frozen`` (WNS -1,007 ps) was read path by path. Besides the
combiner's stretched multiply, the worst inverse DFT path started at a register that drove a chain of
fifteen ``BUFx2`` stages with ten loads each, about 900 ps of buffers before any logic::

  10   22   70   70   213 ^ _161457_/Y (BUFx4f_ASAP7_75t_SL)
  10   17   67   52   264 ^ _225819_/Y (BUFx3_ASAP7_75t_SL)
  ...
  10   32  178   92  1027 ^ _235141_/Y (BUFx2_ASAP7_75t_SL)

These are ABC's fanout buffers (``buffer -c`` in the flow's speed script), placed as they came from
synthesis. The synthesized netlist holds 14,136 of them. ``repair_design`` sees no slew or fanout fault
on a ten-load stage, so it leaves such a chain alone.

Global placement now starts with ``remove_buffers``, and ``repair_design`` after placement buffers each
net from its placement. The floorplan database, and so the utilization of the L, is unchanged.

Results
-------

Both runs start from the same floorplan of commit 835f262 and use the committed scripts of the
placement stages (routability-driven placement, 6 to 8 threads). Slacks are at the slow corner with
placement parasitics and ideal clocks.

=============================== ================= =================
Figure                          With the buffers  Buffers removed
=============================== ================= =================
global placement time           664 s             438 s
buffers added by repair_design  10,318            7,118
WNS after repair_design         -1,878 ps         -799 ps
failing endpoints then          11,307            8,899
WNS after repair_timing         -1,014 ps         -255 ps
WNS after detailed placement    -1,007 ps         -265 ps
TNS after detailed placement    -1,294 ns         -394 ns
cell and macro area             35,212 um2        33,527 um2
repair stage time               2,218 s           3,841 s
=============================== ================= =================

The repair stage took longer on a machine that ran three other jobs. On the placed database of the
new run, ``signoff run --early`` gives PARTIAL with sdc, constrained and exceptions passing, and the
keep-out, pin side, macro orientation, routing layer, chain, SLVT share (6.4%) and constrained checks
of the CI flow all pass.

Other probes of the same session
--------------------------------

- Timing-driven placement with SE left open, on the same floorplan: the first timing round ran over
  60 minutes and was stopped. A stack trace showed ``Resizer::findResizeSlacks`` in
  ``Rebuffer::fullyRebuffer``, which rebuffers the whole design one net at a time. The default stays
  routability-driven.
- ``clock_tree_synthesis -balance_levels`` on the ``flow-place-frozen`` placement built the same tree
  as before (261 delay buffers, register arrivals from 177 to 686 ps), so it was not adopted.
- Of the 7,387 endpoints that failed hold at the fast corner on that tree, 6,339 are scan inputs (SI),
  about 790 are memory inputs and 257 are functional D pins.

Worst paths after detailed placement, one for each unit that ends them:

=========================================================== ================================================== ==========
Start                                                       End                                                Slack (ps)
=========================================================== ================================================== ==========
``u_polar_decoder.u_paths.metric[81]``                      ``u_crc_out.pair_key[2][4]``                       -265
``u_polar_decoder.root_lane_b[24]``                         ``u_polar_decoder.g_lane[6].u_lane.stage3[0][25]`` -250
``u_deprecoder.u_scale.out_valid``                          ``u_deprecoder.u_cache.lane_select[40]``           -223
``u_deprecoder.in_fill[1]``                                 ``u_front_ctrl.beat_count[11]``                    -179
a flat register of the core crossing                        ``u_core_crossing.jobs[31]``                       -172
``u_deprecoder.in_fill[1]``                                 ``u_rate_recovery.buf_state[1][0]``                -165
``u_combiner.t_weight[30]``                                 ``u_combiner.m_ii[0][42]``                         -161
=========================================================== ================================================== ==========

Of the 500 worst endpoints, 433 are paths inside the polar decoder and 49 inside the inverse DFT.

Not checked: the clock tree and routing on the new placement. The placement ran on the RTL before the
combiner's two-stage product, so its combiner path is that of the one-cycle multiply.
