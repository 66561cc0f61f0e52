Global routing congestion of the first full placement
======================================================

We ran the global router alone on the scan-stitched database of the CI placement on commit 4506cab
(161,271 cells after synthesis, routability-driven placement, before repair and the clock tree), to
see whether the netlist fits the L before spending hours on the later stages. Each probe read
``3_2_scan_stitch.odb``, set signals to M2 to M7, and ran ``global_route -allow_congestion`` with no
congestion rounds, so that the first routing and its overflow are reported as they are. The probes
were scratch scripts and are not committed.

Results
-------

=================== ========== ========== ========== ========== ========== ========== ============
Layer adjustment    M2 usage   M3 usage   M4 usage   M5 usage   M6 usage   M7 usage   Overflow
=================== ========== ========== ========== ========== ========== ========== ============
0.25 (kit default)  90.9%      95.9%      85.4%      67.5%      79.0%      48.1%      898,280
0.10                75.6%      81.4%      74.1%      58.6%      66.2%      36.1%      598,765
0.00                66.6%      72.3%      61.2%      50.6%      55.5%      28.0%      413,408
=================== ========== ========== ========== ========== ========== ========== ============

The router's own lines at 0.25::

  Total          7488874       5967741           79.69%            49 / 141 / 898280
  [INFO GRT-0018] Total wirelength: 3905315 um

With the kit's derating the demand is 80% of all the tracks on M2 to M7, and M2 and M3 are nearly
full everywhere. The wire length is 3.9 m for 163,000 nets, about 24 um a net, on 60,118 um2 of
core. A run with ten congestion rounds at 0.25 spent 28 minutes in its first five rounds without
ending, and was stopped.

Where
-----

The overflow per 20 um bin (from the router's congestion report, its first 20,000 gcells) has two
centres:

- the west half of the upper arm (x from 0 to 80 um, y from 120 to 220 um), where the inverse DFT, the
  combiner and rate recovery sit, with up to 11,000 overflow a bin,
- the band along the LLR memories on the south edge (y under 40 um), where the four 256-bit read and
  write ports and the lanes meet, with 500 to 2,800 a bin, and a single gcell 105 tracks over on M3 at
  a memory pin channel.

The cell density of the same bins is even, 40 to 55%, so the crowding comes from the wiring of these
units and not from cells packed tighter there.

What follows
------------

- The routing stages were given a capacity derated by a tenth (0.10) and a bounded number of rounds
  (five in each global route and five in detailed routing), so that a first pass ends and its
  overflow and violations can be read.
- The netlist needs fewer or shorter wires before it can route at 52% utilization: the inverse DFT's
  word cache and the memory channels of design review finding R7 are the first places to look.

Not checked: congestion after repair, the clock tree and the timing-driven placement, and whether
detailed routing clears the overflow that 0.10 leaves.
