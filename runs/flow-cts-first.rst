First clock tree of the frozen netlist
======================================

``flow/cts.tcl`` ran on ``3_place.odb`` of ``flow-place-frozen`` (clean clone of commit 835f262). It
split the clock gates with more than 400 sinks into 24 location clones, built both trees, hung the
eleven SRAM clock pins on the nearest register leaf, and read the SDC again with propagated clocks.
The stage then spent over 20 minutes in ``repair_timing -hold`` on 9,965 endpoints, recomputing the
worst slack of the whole design for each one, and was stopped. The same script without its repairs
wrote the tree as a scratch database, and the figures below come from it.

Results
-------

The tool's own lines after the tree, at placement parasitics::

  core_clk  686.20 source latency u_ant_slice.holds_beat$_SDFFE_PP0P_/CLK ^
            537.49 setup skew
  worst slack max -1042.73
  worst slack min -148.65

``scripts/checks/clock_tree.tcl`` on the same database::

  core_clk  registers  slow  18784  244.6  398.4  519.9  275.3
  apb_clk   registers  slow    201  189.2  199.9  252.7   63.5
  FAIL clock_tree: core_clk insertion 554 ps, skew 275 ps, apb_clk insertion 269 ps, skew 64 ps,
  port registers within 28.4 ps of their interface's mean, macros within 97.2 ps of their registers

=============================== ============ ============
Figure                          Target       Measured
=============================== ============ ============
core_clk insertion, slow        350 ps       554 ps
core_clk skew, slow                          275 ps
apb_clk insertion, slow         350 ps       269 ps
port registers to their mean    30 ps        28.4 ps
macro clock pins to registers   50 ps        97.2 ps
hold at the fast corner         0 ps         -149 ps
=============================== ============ ============

Eight of the eleven macro clock pins miss by up to 97 ps: the partial-sum memories 92 to 97 ps late,
the LLR memories 0 and 1 by 71 and 51 ps late, and the channel buffer 0 and the history memory 97
and 53 ps early. Their nearest leaf is 5 to 39 um from the pin, but on a branch whose latency differs
from the mean of the registers that meet the macro.

Scan shift
----------

``make scan-shift`` on the scratch database failed before simulating::

  %Error: .../pucch_decoder.v:689199:20: Unsupported in C: Instance has the same name as variable: 'scan_en_tree_0_10'

The scan-enable tree gave each buffer and its output net one name, which a Verilog netlist cannot
hold. The stitch now names them apart (``scan_en_buffer_*`` and ``scan_en_*``). With that change the stitch ran again on the
same global placement, and the scan shift passed through the new tree::

  SCAN SHIFT PASS: 16 chains, 18981 flops, 1389 cycles at 10.0 ns (.../3_2_scan_stitch.odb; built in 496 s, shifted in 4 s)

The tree database itself was not stitched again, so the shift has not run through a clock tree of
this netlist.

What follows
------------

- Hold repair needs a cheaper form at this size, or far fewer violations to start from. The worst
  is a scan path into an SI pin (``u_polar_decoder.u_pointers.llr_select[31]``), where a flop's QN
  meets the next flop across a skewed tree.
- The tree's insertion has to come down by about 200 ps, and the macro pins need their own delay
  to their registers' mean, as in ``runs/clock-tree-stock.rst``.

Not checked: setup repair after the tree, and the tree after global routing.
