Clock tree on the placement without synthesis buffers
=====================================================

We built the clock tree on the placement of ``flow-place-buffers`` (RTL before the combiner's
two-stage product, 3_place.odb) to find what the tree stage costs in setup and hold before the next
full pass. Every run below read that one database. The first used the tree stage of commit 8810aef
with ``FLOW_LATE_REPAIR=0``; the others stopped after the tree, before any timing repair.

Stage as it was
---------------

The stage took 2,206 s, most of it in hold repair::

  worst slack max -700.63
  worst slack min -141.44
  [INFO RSZ-0046] Found 8286 endpoints with hold violations.
      final |       0 |   17079 |            0 |    +3.6% | -71.346 | -12414.246 | u_wgt_slice.m_data[39]$_SDFFE_PP0P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst setup path ends on a clone of the polar decoder's clock gate. It starts at
``u_ant_slice.holds_beat`` (clocked at 682 ps), runs through the ``pipe_en`` terms and ends at the
clone's ENA, whose clock arrives at 192 ps. On the path an inverter drove ten loads with a 520 ps
slew and the clone's ENA saw 641 ps: the clones are made in this stage, after placement's repair, so
the enable and scan enable nets that now reach them had not been buffered for their new loads.

Of the 16,543 endpoints that failed setup on an earlier tree of the same kind (``flow-cts-first``),
9,290 were scan enable pins. The flow timed ``scan_en`` and ``test_mode`` against the core period,
although they change only in shift, at 10 ns, and the functional mode holds them at 0.

Changes
-------

- The clones' nets are repaired (``repair_design``) right after the clones are placed, before the
  tree is built.
- The flow's SDC bounds paths from the test controls to nine core periods. The bound is read only
  when the flow reads the SDC, so the sign-off modes are unchanged.
- The tree gets no non-default rule. The first global route spent its congestion rounds dropping the
  rule from clock nets one at a time (``runs/flow-grt-first.rst``).
- The scan chains are ordered again after the tree. Within each chain the flops are grouped by the
  leaf net that clocks them, leaves follow each other by nearest neighbour, and each chain keeps its
  flops, its ends and its synchroniser pairs.

A probe with clones of at most 64 sinks (in place of 400) made 190 clones and 446 delay buffers, and
setup fell to -1,414 ps. The clones still took their clock at 254 ps while the registers took theirs
at about 690 ps, because the tree builder balances below the gates. That change was not kept.

Results
-------

================================== ============ ============ ======================
Figure, after the tree             Before       After        Run
================================== ============ ============ ======================
setup WNS, slow corner             -700.6 ps    -471.0 ps    tree only
setup TNS                          -1,321.9 ns  -670.3 ns    tree only
failing clock gate enables                      12 (-282 ps) tree only
hold misses at the fast corner     5,657        2,317        scan order on the tree
================================== ============ ============ ======================

The setup figures after the change still include the scan enable paths into the APB registers
(-471 ps), which the crossing bound took before the test-control bound. The bound now covers them,
and the next worst ends are inside the polar decoder (-411 ps, 3,202 of 4,183 failing register
inputs). Of the 2,317 hold misses left, 962 are memory inputs, 664 scan inputs (where a chain moves
from a gated leaf to an ungated one) and 581 register inputs. The scan shift simulation passed on
the reordered chains (16 chains, 18,981 flops).

Not checked here: the hold repair and setup repair after the new tree, which run in the next pass.
