First pass through global routing
=================================

The first pass towards GDS started from the placement of ``flow-place-frozen`` (commit 835f262, with
ABC's synthesis buffers still in the netlist). Its scan_en tree was renamed as commit 2e8a4cd names it,
and ``make cts route final gds`` then ran on commit d23ac62 with ``FLOW_LATE_REPAIR=0``, so that no
setup passes ran after the tree.

Clock tree
----------

The stage took 1,873 s. The tree equals that of ``flow-cts-first``. Hold repair inserted 859 buffers
and stopped with endpoints left::

  [INFO RSZ-0046] Found 9965 endpoints with hold violations.
      final |       0 |     859 |            0 |    +4.3% | -73.149 | -20008.195 | u_wgt_slice.m_data[67]$_SDFFE_PP0P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After detailed placement the database reads setup WNS -1,033 ps and hold WNS -80 ps, with 37,682 um2
of cells and macros.

Global routing
--------------

Pin access took 13 minutes. The first global route, with a capacity derated by 0.10 and five
congestion rounds, then ran for 3 hours 45 minutes and printed only the router's lines that it drops
the clock nets' non-default rule to relieve congestion (245 nets). It had written no overflow figure
when it was stopped.

So global routing of this placement does not end in useful time, and no detailed route, GDS or whole
sign-off run came from this pass. The placement that it started from is the one with the synthesis
buffer chains and 3.9 m of wire (``runs/flow-grt-congestion.rst``). The next pass starts from the
placement without them (``runs/flow-place-buffers.rst``), whose wiring demand has not been measured yet.
