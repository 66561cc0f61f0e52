Scan shift on swapped chain tails
=================================

``scripts/scan_shift.sh`` writes the netlist of a database, traces each chain from ``scan_in`` to
``scan_out`` and shifts a pattern through all sixteen chains in Verilator, with ``scan_en`` and
``test_mode`` high and both clocks at 10 ns. Each chain gets a 32-bit header that carries its number,
then runs of one to eight zeros and ones. A chain passes when its header comes out after exactly the
traced number of cycles, with the polarity of its traced inversions, and the rest of the pattern
follows without a wrong bit.

We ran it on copies of ``3_2_scan_stitch.odb`` and ``3_place.odb`` from the flow on commit 70eb52f
(216,660 instances and 18,287 scan flops after stitching), and on a copy of the stitched netlist in
which two SI connections were exchanged.

Fault
-----

The SI pins of the 600th flop of chain 3 and of the 600th flop of chain 4 were swapped in the written
netlist, so each chain runs into the other's tail. The chain table still came from the database::

  u_polar_decoder.g_lane\[4\].u_lane.operand_b\[14\]\[1\]$_DFFE_PP_: SI _007300_ -> _013776_
  u_rate_recovery.lane_a\[86\]$_DFFE_PP_: SI _013776_ -> _007300_

Both chains keep 1,206 flops and an even number of inversions, so the length and polarity alone
cannot show the swap. The header's chain number does::

  chain 3 on clk: 1206 flops, 1206 inversions (upright), no header, 3 of 104 bits wrong: FAIL
  chain 4 on clk: 1206 flops, 1206 inversions (upright), no header, 3 of 104 bits wrong: FAIL
  SCAN SHIFT FAIL: 2 of 16 chains

The three wrong bits are the header bits in which 3 and 4 differ. With one header for every chain
this netlist would pass, because each output still shows a whole pattern at its traced length, so the
header carries the chain number.

Results
-------

======================== ============ ============ ================= ============ ==========
Netlist                  Passing      Flops        Verdict           Build (s)    Shift (s)
======================== ============ ============ ================= ============ ==========
``3_2_scan_stitch.odb``  16 of 16     18,287       PASS              245          1
same, tails swapped      14 of 16     18,287       FAIL, chains 3, 4 329          1
``3_place.odb``          16 of 16     18,287       PASS              317          0
tree 3, placed copy      16 of 16     18,287       PASS              296          1
======================== ============ ============ ================= ============ ==========

Chains 0 to 13 hold 1,206 flops, chain 14 holds 1,204 and chain 15 (``apb_pclk``) 199, which is the
only chain with an odd number of inversions. Repair put no buffer or inverter into a chain, so the
placed database gives the same table. Tree 3 is the scratch clock tree that passes the clock tree
check (``runs/clock-tree-stock.rst``), and the shift runs through its buffers and clock gates as well.

Build times are those of Verilator on four threads (two for ``3_place.odb``) with the rest of the
machine busy with the flow. Most of each is Verilator's own conversion of the netlist (190 to 225 s).
The C++ model is compiled at ``-O0``; with the compiler's default optimization one build took 738 s on
one thread.

Not checked here: a routed database, whose repair may add buffers and inverters to the chains, hold
timing of the shift (the simulation has no delays), and capture. The script reads ``6_final.odb`` by
default once the flow writes it.
