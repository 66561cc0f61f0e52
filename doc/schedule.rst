Polar decoder schedule
======================

The polar decoder walks the code tree depth first with ``POLAR_PE`` f or g units per path. We count
its cycles with ``model/schedule.py``, which visits the same tree as the reference model and charges
each step as follows:

* The root stage reads the channel buffer and takes ``N / POLAR_PE`` cycles for its f and g passes.
* A pass whose output is ``2 * POLAR_PE`` LLRs or more reads its input from the LLR macros and writes
  its output back. Each 16 outputs need two reads and one write, so the pass takes three cycles per
  16 outputs, or the compute time if that is longer.
* Smaller passes work on lane registers and take one cycle each. The leaf LLR comes out of the last
  of them.
* An information leaf adds two cycles for survivor selection, which makes the three-cycle loop from
  one information bit to the next. Frozen and parity-check leaves add nothing.
* An all-frozen group of 16 leaves is one rate-0 node. It costs two cycles (one word read and the
  metric sum) instead of its subtree of 30 passes.
* Every pass that reads a macro adds one cycle of start-up that prefetch does not hide, and so does
  the first read of a register-stage subtree.
* At the end, path choice takes two cycles, the traceback reads ``ceil(K/4)`` history words plus two
  cycles of latency, and the output takes one beat per payload word, the status beat and two cycles
  through the output slice.

``polar1024_cycles`` counts from the start on a full channel buffer to the acceptance of the status
beat with ``tready`` high. The job is N = 1,024, A = 500 (C = 1, K = 511) with E = 768, which is the
throughput job of the testbench (format 3, 16 PRBs, two data symbols). Every count and measurement
here uses the reference model's frozen set, which ranks the leaves by polarization weight in place of
the reliability sequence of 38.212 Table 5.3.1.2-1, and so do the test cases. That set has 22 rate-0
nodes of 64 for this job. The frozen set of 38.212 section 5.3.1.2, which the SoC sends, has
21 (a figure not recomputed here, because the model does not carry the table), so the cycle count of
a real job can differ from the one measured here.

Results
-------

================================== ============== ============== ============== ==============
Part (cycles)                      PE 8           PE 8, rate-0   PE 4           PE 4, rate-0
================================== ============== ============== ============== ==============
root stage                         128            128            256            256
SRAM stages                        960            960            1,536          1,448
register stages                    1,920          1,260          1,792          1,176
rate-0 nodes                       0              44             0              44
node start-up                      190            190            382            316
survivor selection                 1,022          1,022          1,022          1,022
path choice                        2              2              2              2
traceback                          130            130            130            130
output beats                       19             19             19             19
**polar1024_cycles**               **4,371**      **3,755**      **5,139**      **4,413**
================================== ============== ============== ============== ==============

The target is 4,600 cycles. With eight units the schedule meets it by 5% without rate-0 nodes and by
18% with them. With four units it misses by 539 cycles without rate-0 nodes and meets it with them,
but only by 4%. The reference model always decodes all-frozen groups of 16 as rate-0 nodes because
the metric they give differs from leaf-by-leaf decoding, so the RTL must take them too.

With E = 1,024 (no shortening) the same payload leaves 17 rate-0 nodes in the model's frozen set
(15 in that of 38.212), and the count with eight units is 3,895.

Measured on the RTL
-------------------

The testbench (``+test=workload``) measures ``polar1024_cycles`` of 4,090 on the RTL with eight units
and rate-0 nodes (run ``rtl-timing-merge``), 335 cycles more than the 3,755 counted above. The unit notes split the measured count. The polar decoder's unit testbench takes 3,905 cycles
from the hand-over to the last history write (``doc/units/polar_decoder.rst``), ``crc_out``'s takes
184 from ``pol_valid`` to the status word (``doc/units/back_end.rst``), and the output slice adds one
cycle before the port.

====================================== ======= ======= ==========
Part (cycles)                          Count   RTL     Difference
====================================== ======= ======= ==========
decoder, to the last history write     3,604   3,905   301
path choice                            2       4       2
traceback                              130     147     17
payload and status beats, slice        19      34      15
**polar1024_cycles**                   3,755   4,090   335
====================================== ======= ======= ==========

Most of the difference is in the decoder. The polar note breaks down its 4,048 cycles for E = 1,087,
where the count gives 3,744, measured before the two root passes took one cycle more each. The
register passes with the leaves (1,410), the rate-0 nodes (34) and survivor selection (1,022) match
the count exactly. The count leaves out the partial-sum writes and
folding chains (213 cycles) and the stage-4 re-reads and final flush (49). The root and SRAM passes
with their start-up take 1,320 cycles against the count's 1,278. That makes 304 cycles at E = 1,087,
close to the 299 that E = 768 took at the same time.

The rest is in ``crc_out``, which the count still charges as the earlier design did. Path choice is a
tree over three cycles, not two, and the slot keys are registered before the first compare. The traceback writes each group of 32 decided bits back into the
history macro (16 write cycles and one more cycle of latency), and each payload word takes two
cycles, since its group is read back from the macro.

The count is a planning figure and stays as it is. With four units it gives 4,413 cycles, and the
same 335 cycles on top would miss the 4,600 limit.

RM decoding
-----------

The RM decoder issues one 32-point transform per mask and cycle into a pipeline of nine registers,
and ``crc_out`` then sends one payload beat and the status beat. ``rm_cycles`` counts the edges from
the first cycle of the accumulators' valid to the port's acceptance of the status beat:

=================================================== ======================== ======
Step                                                Edges                    K = 11
=================================================== ======================== ======
leave idle, then one mask a cycle                   ``2^(K-6)``, or 1 for    32
                                                    K of 6 and below
transform over label bits 1 to 4, 3 and 4 together  3                        3
pair over label bit 0, magnitude                    2                        2
maximum over the 16 pairs                           4                        4
maximum over masks, ``rm_valid``                    1                        1
``crc_out`` takes the result                        1                        1
payload and status beats through the slice          2                        2
**rm_cycles**                                                                **45**
=================================================== ======================== ======

That is 45 for K = 11 (32 masks) and 14 for K = 6 and below, against a target of 64. The testbench
measures 45, and ``rm_cycles`` in ``model/schedule.py`` gives the same. Its five transform stages are
the transform and pair rows here, and its two extra cycles are the maximum over masks and the take.

Running
-------

``python3 model/schedule.py`` prints every count above. ``--a``, ``--e`` and ``--log2n`` select
another job.
