Tenth pass: pointer-table selects and an SLVT clock tree
========================================================

The ninth pass placed at -200.8 ps on the LLR crossbar selects of the pointer tables, and its tree
reached the registers at up to 388 ps against 350 (``runs/flow-pass9.rst``). The tenth pass carries
the LLR select split of ``runs/rtl-pointer-select.rst`` (commit 6408cd2), synthesis with ``-nofsm``,
and a tree stage with SLVT buffers and gate clones. The partial-sum select split came after its
synthesis and is carried by the eleventh pass. Synthesis, placement and the tree ran on 8 threads,
beside a detailed routing run of the eighth pass on 6.

Synthesis and placement
-----------------------

Synthesis gave 169,397 cells and 31,959.7 um2 with 19,932 flops (ninth pass 169,575 cells,
31,940.1 um2). The repair stage took 2,643 s (ninth pass 8,070 s). It started at -481 ps on
``u_pointers.psum_select``, which the ninth pass's repair had left at +6 ps, and its last call
ended at +0.23 ps with no endpoint missing. Detailed placement then read -10.1 ps and -0.15 ns at SS
with ideal clocks, and 35,071 um2.

Tree cells
----------

The tree stage ran on a copy of the ninth pass's placement, without setup repair
(``FLOW_LATE_REPAIR=0``, 4 threads), once with each change. The figures come from the project's
clock tree check (``make clock-tree``) on each result:

=================================== ============ ============ ============ ============
Figure                              LVT tree     SLVT buffers and gate clones and tap reach
=================================== ============ ============ ============ ============
core_clk insertion at SS            388 ps       358 ps       338 ps       338 ps
core_clk skew at SS                 102 ps       116 ps       90 ps        90 ps
memories from their registers       19.9 ps      21.8 ps      51.0 ps      19.4 ps
setup WNS after hold repair         -240.1 ps    -258.5 ps    -231.9 ps    -231.9 ps
setup TNS after hold repair         -48.3 ns     -48.0 ns     -37.3 ns     -38.6 ns
hold WNS at FF                      +3.1 ps      +8.1 ps      +7.6 ps      +6.9 ps
hold buffers                        2,373        2,251        2,236        2,089
=================================== ============ ============ ============ ============

The first column is ``flow-pass9-leaf-taps``. The SLVT tree buffers took 30 ps off the insertion
delay and the SLVT gate clones another 20 ps. With the SLVT gates every net of the free tree within
60 um of ``u_psum_mem1`` missed its tap target by 69 ps or more, and the memory was clocked 51 ps
after its registers. The stage now doubles the reach, twice at most, when no net within it comes
within 20 ps of the target (``macro_clock_tolerance``). ``u_psum_mem1`` then takes the delay net
that ``u_psum_mem0`` takes, 429.3 ps against a target of 424.2 ps, and the check passes for the
first time.
