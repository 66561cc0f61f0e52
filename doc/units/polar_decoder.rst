Polar decoder
=============

``polar_decoder`` decodes one polar code block at a time by successive cancellation with a list of
eight paths. It reads the channel LLRs and frozen flags from the channel buffer that ``rate_recovery``
hands over, writes one survivor entry per information leaf to the history port of ``crc_out``, and
ends with the metric, CRC flag and active flag of every slot. Each path has eight f/g units
(``POLAR_PE`` = 8), and node LLRs are 8 bits wide. The RTL is built for ``POLAR_PE`` = 8 only. Any
other value stops elaboration, because the operand registers and the group schedule below assume
eight units.

Ports
-----

=============================== ======= ===== =======================================================
Port                            Dir     Width Function
=============================== ======= ===== =======================================================
``blk_valid``, ``blk_ready``    in, out 1     hand-over of a full channel buffer
``blk_job``                     in      157   ``job_t`` of the block (``log2n``, ``crc``, ``npc``,
                                              ``pc0`` to ``pc2`` are used)
``blk_index``                   in      1     code block index, returned on ``pol_block``
``cb_rd_en``, ``cb_rd_addr``    out     1, 5  channel-buffer read, data one cycle later
``cb_rd_data``                  in      256   channel-buffer word
``cb_release``                  out     1     one-cycle pulse after the last channel-buffer read
``hist_we``, ``hist_addr``      out     1, 8  history write
``hist_wdata``                  out     128   four entries, entry ``e`` in bits ``32e+31:32e``
``pol_valid``, ``pol_ready``    out, in 1     result hand-over, ``pol_ready`` ends the traceback
``pol_metric``                  out     128   slot ``k`` in bits ``16k+15:16k``
``pol_crc_ok``, ``pol_active``  out     8     CRC register of slot ``k`` is zero, slot ``k`` is active
``pol_block``                   out     1     ``blk_index`` of the block
``busy``                        out     1     high from the accepted hand-over to ``pol_ready``
=============================== ======= ===== =======================================================

``blk_ready`` is high only in idle after the previous block's ``pol_ready``, so the history macro
is never written while ``crc_out`` traces back. The results hold from ``pol_valid`` until
``pol_ready``. The last partial history word is written before ``pol_valid`` rises.

Memories
--------

Node LLRs of stages 4 and above (16 LLRs and more per path) sit in the four ``ram_64x256`` macros.
Word ``w`` of a macro holds 16 consecutive LLRs of one stage for two paths, path ``2m`` in bits 127:0
of macro ``m`` and path ``2m+1`` in bits 255:128. Stage ``s`` occupies words ``2^(s-4) - 1`` onwards,
so stages 4 to 9 of N = 1,024 fill words 0 to 62. The four macros share one address. Stages 1 to 3
(8, 4 and 2 LLRs) sit in lane registers.

Partial sums of nodes of 16 leaves and more sit in the two ``regfile_128x64`` macros, one byte per
path in a word. Partial-sum bit ``p`` of a path is bit ``p mod 8`` of byte ``b = p / 8``, and byte
``b`` lies in macro ``parity(b)`` at address ``b / 2``. The two halves of every node then fall in
different macros, so one byte of each half can be read in the same cycle. Each lane keeps the
partial sums of its current 16-leaf node in two byte registers, folded in place as each bit is
decided. When a 16-leaf node completes, both bytes are written to the register files.

Larger nodes are folded lazily. A node that ends on the last leaf of a right child needs the
encoded vector of that right child, which is built one byte per cycle (``E xor R`` over the left
half) for every stage from 5 up to the stage below the next g. The g itself folds its own top stage
while it reads the partial sums, and writes the folded left half back.

Lazy copy
---------

Each lane owns one physical path in every memory. Two pointer tables give, for each slot and each
stage from 4 to 9, the physical path that holds the slot's LLRs and the physical path that holds
the slot's left-child partial sums. An operation that writes a stage sets that stage's pointers to
the writing lane. At a survivor landing every slot takes its parent's row of both tables.

* The LLR crossbar (``polar_xbar``, 128-bit slices) sits on the read data of the four macros and
  is steered by the LLR pointers of the stage being read. Its selects are registered in the cycle
  of the read, from the table state of the next cycle, in four copies per slot (one per 32 bits of
  the slice), so that a landing in the cycle of the read still steers the data.
* Macro ``m`` holds bits ``32m`` to ``32m + 31`` of every physical path's 128-bit word, path ``p``
  at bits ``32p`` to ``32p + 31`` of the macro word. Each 32-bit part of the crossbar, with its own
  select copy, therefore reads one macro only, and its multiplexers can stand beside that macro.
  Until the fourteenth pass each macro held two whole paths, so every read-data bit ran to a
  crossbar input in each of the eight lanes, about 250 um apart, and those nets set the worst
  paths at global route (``runs/flow-pass14.rst``). The layout of the macro words is internal:
  behaviour at the ports and the cycle counts are unchanged. An operation that
  starts in the cycle of the read takes the stage over for every slot, which the sequencer decides
  late in the cycle. That case is registered as one flag per copy and applied after the registers
  (each slot then selects its own lane), so that it does not run through the table into the 96
  select flops (``runs/rtl-pointer-select.rst``).
* The partial-sum crossbars (8-bit slices) sit on the read data of both macros and are steered by
  the partial-sum pointers of the stage being read. Their selects are registered in the cycle of the
  read from the table state of the next cycle, like the LLR selects. Each lane picks the macro that
  holds the left half, and the one that holds its own right half, with its own registered copy of
  the choice. The right half is always the slot's own.
* Lane registers (stages 1 to 3 and the two partial-sum bytes) are copied from the parent lane at
  the landing.

Schedule
--------

A pass over a stage of 16 LLRs or more runs in groups of 16 outputs. A group reads its two input
words in consecutive cycles, captures them through the crossbar, runs the f or g units on the lower
and upper eight outputs in the next two cycles, and writes the output word five cycles after its
first read. Groups of one pass start three cycles apart, so the write of one group falls in the
free slot between the reads of the next. The next pass starts in the same rhythm when the previous
pass had four groups or more, and otherwise waits until the previous writes are done.

The root pass reads the channel buffer instead and starts a group every two cycles. Its two words
arrive one and two cycles after issue and are held in ``root_a`` and ``root_b``. The group tag waits
one cycle in ``root_hold`` before it enters ``pipe1``, and in that cycle every lane loads both words
into its operand registers, as it does for a macro read. From then on a root group is an ordinary
group in the lanes, one cycle later than a macro group, and its output word is written six cycles
after issue. A root g reads its partial-sum bytes one cycle later than a macro g for the same
reason. Each root pass costs one cycle more than an issue-aligned one, two cycles a block.

The channel words are broadcast only from registers to registers, because the path from the
channel-buffer macros through the lanes' operand multiplexers and the f/g units did not fit in one
cycle after placement.

A stage-4 result goes straight from the output register to the stage-3 pass. The stage-4 word for
the g at stage 3 is read in the cycle that decides leaf 7 of the node. Stages 3 to 1 take one cycle
each, and the leaf unit follows in the next.

We measured the schedule on the unit testbench for N = 1,024 and A = 500 (K = 511, CRC-11), counted
from the hand-over to the last history write, on the RTL of commit 8810aef. The root passes have
since taken one cycle more each, and the E = 768 block (case 18 of ``cases``) now takes 3,905
cycles.

========================================== ================== ==================
Part (cycles)                              E = 1,087          E = 768
                                           (17 rate-0 nodes)  (22 rate-0 nodes)
========================================== ================== ==================
root and SRAM passes, issue                1,064
stage-4 result to the register passes      256
rate-0 nodes                               34
register passes                            658
leaves                                     752
survivor sort and landing                  1,022
partial-sum writes and folding chains      213
stage-4 re-reads, flush                    49
**total**                                  **4,048**          **3,903**
========================================== ================== ==================

``crc_out`` adds about 150 cycles of traceback and output, which gives about 4,200 and 4,050 cycles
against the 4,600 of ``polar1024_cycles``.

Processing elements
-------------------

Each f/g unit forms ``b + a`` and ``b - a`` once and takes both functions from them. The g output
is one of the two sums, saturated at plus or minus 127. Both sums are saturated, and the partial
sum ``u`` picks one of them at the output, because ``u`` comes from the partial-sum registers that
the previous leaf has just folded. The product of the two sums is ``b^2 - a^2``, so their signs are
equal exactly when ``|a|`` is the smaller magnitude, and f is then ``a`` with the sign of ``b``
applied, and otherwise ``b`` with the sign of ``a``. No magnitude or comparison is formed, and a tie
gives the same value either way.

The leaf unit uses the same sums and also forms their negations in parallel, so that it hands the
path registers the magnitude and the hard decision of the leaf LLR without an absolute value after
the adder. It forms the g magnitude for both values of ``u`` and picks one last. It reads its own
copy of the two stage-1 registers (``leaf_a``, ``leaf_b``), because the stage-1 registers also feed
every other lane at a landing.

Lane controls
-------------

The lanes register their own controls. The decoder computes each control one cycle ahead: the unit
mode from the lane's own copy of ``pipe2`` and ``pipe3`` of the group pipeline or from the next
sequencer state, the capture of the next read, the low leaf bits, the rate-0 steps, and the landing
with each slot's select from ``polar_sort``. Each lane decodes the mode into one select per operand
source and registers it in eight copies, one beside each f/g unit, together with the landing parent
of the registers that unit writes. The copies carry the ``keep`` attribute, because synthesis would
otherwise merge them back into one register.

=========================== ======== ====================================================
Register in each lane       Copies   Loads
=========================== ======== ====================================================
mode selects, g, landing    8        operand multiplexers, node and stage registers of one
parent, leaf bit 2                   f/g unit
capture of words A and B,   2        one half of the operand registers
root words
partial-sum macro choice,   1        partial-sum byte registers
left-half flag, captures
landing for the bytes       1        partial-sum bytes
rate-0 sum and clear        1        rate-0 half sums, partial-sum bytes
low leaf bits               2        leaf unit, partial-sum folding
=========================== ======== ====================================================

Survivor loop
-------------

An information leaf takes three cycles, and the next leaf computes in the fourth.

1. Candidate cycle. The leaf unit gives each slot's leaf magnitude and hard decision from its copy
   of the stage-1 registers, and ``polar_paths`` adds the magnitude to the slot's metric once (16
   bits, saturating). The hard decision only chooses which bit value takes the sum and which keeps
   the metric, so it arrives last. The candidate metrics are registered for the landing in every
   cycle, not only at an information leaf, so that the leaf decision never drives their enables.
   Nothing that they depend on changes between the candidate cycle and the landing. A frozen or
   parity-check leaf takes the sum of its decided bit as the new metric. In the same cycle
   ``polar_sort`` settles and registers the order of 92 of the 120 candidate pairs (see below).
2. Select cycle. ``polar_sort`` compares the 28 pairs of sums, counts for each candidate the
   candidates that rank ahead of it (metric, then candidate index ``2s + u``) in trees of full
   adders, and picks for each slot the candidate whose rank equals the slot number.
3. Landing cycle. Every unit that lands the selects registers its own copy of them at the end of the
   select cycle: each lane one per f/g unit and one for its partial-sum bytes, ``polar_paths`` one per
   slot, ``polar_pointers`` one per table row and ``polar_history`` one. The copies steer 16-to-1
   multiplexers for the metrics, CRC and parity registers and the folded partial-sum byte, and 8-to-1
   multiplexers for the lane registers, the left byte and both pointer rows. The history entry is
   collected in the same cycle.

The sort sees each slot as two items, the kept metric ``m`` and the sum ``m + p``, because the
candidates of a lower slot always have the lower indices and only a tie inside one slot needs the
hard decision. The metrics are registered a cycle before the penalties arrive, so every metric
difference is ready early. The order of two kept metrics is the sign of their difference. The order
of a kept metric and a sum is a 7-bit compare of one penalty with the low bits of the difference,
unless the difference is beyond plus or minus 128. These bits are registered at the end of the
candidate cycle, so only the pairs of sums are compared in the select cycle, from a registered copy
of the sums. A sum's rank is split accordingly: its eight order bits from registers are counted
while the sums are compared, and the slot number minus that count is matched with the count of the
sums ahead of it.

=============================== ======= ==========================================================
Sort register                   Bits    Content
=============================== ======= ==========================================================
``kept_order``                  8 x 16  items ahead of each kept metric, valid slots only
``sum_order``                   8 x 8   kept metrics ahead of each sum, valid slots only
``sum``                         8 x 16  saturated sums, for the 28 pairs of sums
``valid``, ``hard``             8, 8    slot active, hard decision
=============================== ======= ==========================================================

No timing exception is needed. The LLR macros are not on the landing path, because the address of
the next read does not depend on the selects and the crossbar takes the landed pointers one cycle
later.

The flags and the parity-check match of the current leaf are registered, so the decision of a leaf
starts from registers. The flag word is held shifted, bit 0 for the current leaf, and is fetched
only when the leaf enters a new block of 32. A name that points at a frozen leaf gives no match. The
match of the next leaf is cleared by its flag in the shifted word, or, when that leaf starts a new
block, by bit 0 of the fetched word.

Timing and size
---------------

We synthesize each unit alone with ``scripts/unit_synth.sh`` (slow corner, ideal wires, inputs taken
as register outputs). The figures below are estimates before placement, from the RTL of commit
c0bd14c, with ``polar_sort``, ``polar_paths`` and ``polar_decoder`` from commit a7b21aa. Placement
adds about 35 to 40% to these delays at this size, so each unit aims at a worst slack of about
+380 ps.

=================== ======= ====== ================ ==============================================
Unit                Cells   Flops  Worst slack (ps) Worst path
=================== ======= ====== ================ ==============================================
``polar_lane``      6,409   697    +357             control copy, operand select, f or g, node
                                                    register
``polar_paths``     7,855   584    +538             slot metric, penalty sum, metric
                                                    multiplexer
``polar_sort``      5,899   328    +377             order registers, count, rank match, select
                                                    outputs
``polar_pointers``  5,659   488    +626             landing copy of a row (145 loads), table
                                                    multiplexer, crossbar select copy
``polar_history``   579     191    +487             entry count, collection enables
``polar_fg``        161     0      +687             inputs to output
``polar_decoder``   83,601  7,803  +161             candidate cycle: stage-1 copy, leaf unit,
                                                    metric sum, frozen-leaf update
=================== ======= ====== ================ ==============================================

The script inserts no buffers, because the netlist has no placement, so nets of high fan-out count
in full. Most of the gap between the units and the whole decoder comes from such nets (``rst``,
the landing controls, the leaf bits), which the flow buffers in synthesis and again after
placement. Each lane decodes its unit mode from its own copy of ``pipe2`` and ``pipe3`` for this
reason, because a decode shared by the eight lanes would drive 64 registers. The candidate cycle is
the tightest path that is logic rather than fan-out.

The register copies of controls, selects and candidates account for about 1,500 of the flops.

The f/g unit alone lost about 60 ps when ``u`` moved to its output, because both sums are now
saturated. Inside the lane this is the operand path, which after placement starts at the lane's own
operand registers. The ``u`` path, which starts at the folded byte with its many loads, gained.

Rate-0 nodes
------------

When the stage-4 pass of an all-frozen group of 16 leaves finishes, the lanes sum the negative LLRs
of its output in one cycle and the metrics take the sum in the next. The parity registers rotate
once (16 rotations of five bits), both partial-sum bytes are cleared, and the decoder moves on by
16 leaves.

Stalls and resets
-----------------

The decoder and its six macros run on the gated clock of the pipeline enable, so a stall holds
every register and every macro output, and no read is lost. The channel-buffer port is read only
in the cycle after a request, and the history write is one cycle long. Only control registers
have a reset. Datapath registers are always written before they are read. The register copies of
the lane and slot controls have no reset of their own. They load in every cycle, and their next
values are decoded from registers that ``rst`` clears, so they are idle from the second cycle of
``rst``. The lane controls do not take ``rst`` itself, which keeps about 800 register inputs off
the reset net. The core reset lasts at least eight cycles. The slot registers of ``polar_paths``
clear one cycle after ``rst`` or the start of a block.

The results (``pol_metric``, ``pol_crc_ok``, ``pol_active``) are registered copies of the slot
registers, one cycle behind. The slot registers settle at the last leaf, two cycles before
``pol_valid`` rises, so the copies hold the final values when ``crc_out`` reads them.

Verification
------------

The unit testbench (``tests/unit/polar``) drives the decoder from channel-buffer images and compares
the metrics and CRC flags of the active slots, the active flags and every history word with the
reference model.

================================== =========== ==============================================
Run                                Blocks      Content
================================== =========== ==============================================
``cases``                          23          every polar block dumped by the model's test runs
``random``                         60          random frames, N = 32 to 1,024, with and
                                               without parity-check bits, 1 to 63 LLR scale
``stalls``                         23          as ``cases``, clock gated off in 30% of cycles
``selftest``                       2           one expected metric flipped, must fail
================================== =========== ==============================================
