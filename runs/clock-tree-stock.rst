Clock tree check on scratch trees
=================================

``scripts/checks/clock_tree.tcl`` loads a database with the slow and fast Liberty of
``flow/setup.tcl``, propagates both clocks over placement parasitics with clock wires on M5, and
reports the rising-edge arrival at every register, at the first registers of each port interface and
at every macro clock pin. It fails a clock whose port still drives clock pins itself, and these
targets:

- every register of an interface within 30 ps of that interface's mean, at both corners
- every macro clock pin within 50 ps of the mean of the registers that its data pins meet
- insertion delay (the late arrival) at most 350 ps at the slow corner

The flow has no clock tree stage yet. We ran the check on a copy of ``3_place.odb`` (flow on commit
70eb52f), and on three trees built on further copies outside the repository:

1. the tool's tree with its default balancing, legalized after:

   .. code-block:: tcl

     clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
       -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
     detailed_placement

2. the same tree with its 56 latency-balancing buffers (``delaybuf_*``) removed by ``remove_buffers``
3. tree 2 with a chain of four to seven ``BUFx12_ASAP7_75t_L`` inserted ahead of each macro clock pin,
   the count taken from that pin's offset in tree 2 at about 21 ps a buffer

The sessions loaded the corners, ``set_wire_rc -clock -layer M5`` and the dont-use list as
``flow/setup.tcl`` does. The tree took 149 s on two threads. Without ``-dont_use_dummy_load`` it
stopped with ``CTS-0118`` (no physical master for the dummy cell ``INVx1_ASAP7_75t_SL``). Each run of
the check took 78 to 98 s.

Results
-------

==================================== ============ ============ ============ ============
Figure (slow corner unless named)    No tree      Tree 1       Tree 2       Tree 3
==================================== ============ ============ ============ ============
``core_clk`` insertion delay (ps)    16,761       527          344          344
``core_clk`` register skew (ps)      13,734       217          184          184
``core_clk`` register mean (ps)      8,214.7      385.7        248.5        248.5
``apb_clk`` insertion delay (ps)     128          86           86           86
port registers, worst from mean (ps) 0.0          4.4          4.4          4.4
port interfaces against clock mean   -7,837       +104 to +108 -88 to -85   -88 to -85
worst macro offset (ps)              9,823        63.1         153.1        23.6
verdict                              FAIL         FAIL         FAIL         PASS
==================================== ============ ============ ============ ============

Without a tree both clocks fail the structural test::

  core_clk has no tree: clk drives 695 clock pins itself
  apb_clk has no tree: apb_pclk drives 201 clock pins itself

The APB clock alone would pass every figure on that one net (128 ps, no skew), which is why the
check tests for the tree before it reads any arrival.

Tree 1 fails on insertion delay and on three macros::

  core_clk insertion delay 526.8 ps at the slow corner, over 350
  u_crc_out.u_hist_mem.u_macro/clk at slow: +55.0 ps against its registers' mean of 313.8, over 50
  u_rate_recovery.u_chan_buf0.u_macro/clk at slow: -63.1 ps against its registers' mean of 390.5, over 50
  u_rate_recovery.u_chan_buf1.u_macro/clk at slow: -63.1 ps against its registers' mean of 390.5, over 50

The tree builder delayed seven of the eight unit clock gates (139 to 397 ps at their clock pins) and
the ungated registers to match the deep subtree of the polar decoder's gate, which it reaches at
68 ps. It put 15 delay buffers (about 310 ps) ahead of the ungated register tree, and by the timer's
count overshot: the ungated registers, the port slices among them, arrive at 490 ps, while the
earliest registers arrive at 279 ps.

Tree 2 meets the insertion target, and all eleven macro clock pins then fail, 92 to 153 ps early::

  u_crc_out.u_hist_mem.u_macro/clk at slow: -153.1 ps against its registers' mean of 305.7, over 50
  u_polar_decoder.u_llr_mem0.u_macro/clk at slow: -123.3 ps against its registers' mean of 311.0, over 50

Tree 3 passes::

  PASS clock_tree: core_clk insertion 344 ps, skew 184 ps, apb_clk insertion 86 ps, skew 2 ps,
  port registers within 4.4 ps of their interface's mean, macros within 23.6 ps of their registers

Findings for the clock tree stage
---------------------------------

- The tool's latency balancing cannot be taken as it is here. Its delay buffers sit on branches
  that the timer finds early already.
- The macros need their delay set against the registers that they meet, as in tree 3, or a place on
  the register tree.
- Trees 2 and 3 keep the port slices 85 to 88 ps ahead of the mean of all core registers. The port
  budgets count from that mean, and sign-off holds port registers to it, so a passing check here does
  not settle the ports. The check prints that offset and does not judge it.

Trees 1 to 3 are test vehicles for the check and none is proposed for the flow. On copies of
``3_2_scan_stitch.odb`` the check gave the same verdicts for no tree and tree 1, and tree 1's figures
were within 2 ps of these.

Not checked: a routed database (the check uses placement estimates there as well), hold, and clock
slew.
