Front end
=========

The front end takes a job from the antenna and weight slices to a full channel buffer or a set of RM
accumulators. ``front_ctrl`` parses the header and steers the beats, ``combiner`` applies the weights,
``demapper`` turns combined values (or the inverse DFT outputs of format 3) into descrambled LLRs, and
``rate_recovery`` sums them into the RM accumulators or into the two channel-buffer macros. All four
run on the gated core clock, so a stall is invisible inside them. ``axis_slice`` runs on the free clock.

Boundary slices
---------------

``axis_slice`` is a two-entry queue. The port-side ready and the core-side valid come straight from
flops, and the core-side data is one of the two entries, selected by the read pointer flop. The port
data reaches an entry through its enable only. The entry at the write pointer loads the port data in
every cycle in which ready is high, whether or not a beat is taken, so neither the port valid nor the
core-side pop reaches the data enables. ``pipe_en`` therefore drives only the read pointer, the count,
the valid and the ready of a slice, and not its 66 or 81 data enables. During reset and in the first
cycle after it the port-side ready is low.

================= ===== ==========================================================================
Port              Dir   Function
================= ===== ==========================================================================
``s_data``        in    port data (``WIDTH`` bits)
``s_valid``       in    port valid
``s_ready``       out   port ready, a flop
``m_data``        out   core data, an entry selected by a flop
``m_valid``       out   core valid, a flop
``m_ready``       in    core pop; the top drives ``take & pipe_en`` on an input slice
``holds_beat``    out   registered: the core side holds a beat (input slice status for ``pipe_en``)
``cannot_accept`` out   registered: no room for another beat (output slice status for ``pipe_en``)
================= ===== ==========================================================================

On the output slice the top drives ``s_valid`` with ``push & pipe_en``. The slice takes one beat in a
cycle with ``cannot_accept`` low, so ``pipe_en`` must be low whenever ``cannot_accept`` is high.

Header and job control
----------------------

``front_ctrl`` takes the first header beat only when ``settings_valid`` is high, and copies
``llr_shift`` and ``pre_shift`` into ``job_t`` at that beat. It then takes the second fixed beat,
derives ``E``, ``A_r``, ``K_r``, ``E_r`` and the filler in one cycle and runs the field checks and the
bit-selection choice in the next. The bit selection uses the registered ``E_r`` and ``K_r``.

For a polar job ``rate_recovery`` is started before the flag beats, because it writes them straight
into the channel buffer. ``front_ctrl`` counts the information leaves of each flag beat one cycle after
it is taken (zero flags by an adder tree, less the parity-check leaves of that beat whose flag is 0)
and compares the total with ``K_r`` after the last flag beat. The tree ends in four counts of 16 flags
each, which are registered and added into the total in the next cycle. For ``N = 32`` the upper half of
the flag beat is set to 1 as the beat is registered, by a flag decoded from the first header beat, so
the tree starts from flops alone. A name counts as a parity-check leaf only when it is among the first
``npc``, lies below ``N`` and repeats no earlier name. These tests are registered per name together with
the derived sizes, so the count of a flag beat adds only the beat compare and the flag select. Only then
are the combiner, the demapper
and the deprecoder started. The samples follow, exactly ``E`` beats.

A malformed job is handled in one of two ways, which give the same status word at the port:

* A fault in the header (field checks, ``tuser`` low or ``tlast`` on a header beat, wrong
  information-leaf count) rejects the job. Its beats are dropped up to ``tlast``, no unit but
  ``rate_recovery`` has seen it (and it gets ``rr_abort``), and the job takes no weights.
* A fault in the sample stream (``tuser`` high on a sample, ``tlast`` early or missing) lets the job
  run. After an early ``tlast`` the remaining sample beats are sent as zeros, and after a missing one
  the extra beats up to the next ``tlast`` are dropped. So every started job takes its full weights and
  passes exactly ``E`` LLRs through the units. ``rr_end_bad`` then tells ``rate_recovery`` to drop the
  result, and no decoder sees the job.

The descriptor (``desc_polar``, ``desc_two_blocks``, ``desc_a_r``, ``desc_filler``, ``desc_malformed``,
``desc_wgt_error``) is sent when the combiner has finished the job's weights, in arrival order.
``in_sample_stream`` is a flop that is high while sample beats are expected from the port. It is low
while zeros are padded and while extra beats are dropped.

Weight table and combining
--------------------------

The table holds one hop, 16 PRBs of 80 bits, in flops. The rules are:

* While no job is running the table takes one weight beat, the first of the next job, because the
  hop size is not known before the header.
* Once the job is started the hop takes ``mrb`` beats, counted. A beat whose ``wgt_last`` does not
  match its position sets the job's ``wgt_error`` and is taken as counted.
* A hop is released when every resource element of its symbols has been taken, and the next hop or
  job loads from then on. The second hop covers symbols ``nsym_hop1`` to ``nsym - 1``.
* A sample beat is taken only while the table holds all weights of its hop and one output credit is
  free for a new resource element.

``weights_complete`` is a flop, computed from the next-state values, that is high while the table holds
every weight of the hop the next sample needs. ``pipe_en`` may hold the core for a missing sample only
while it is high. While it is low a missing sample is a bubble and the weight port keeps loading.

The table is a ring of 16 entries that is read only at its head, so it needs no read multiplexer. A
weight beat enters at the tail and moves the ring by one place. The first PRB's weights also go straight
to an 80-bit current register, which feeds the products. Once the hop is complete the ring turns by one
place a cycle until the PRB after the current one is at the head, and the last beat of a PRB copies the
head into the current register. The ring needs at most 15 steps after the hop's last weight or after a
copy. A PRB has at least 16 beats (8 resource elements of two beats in format 2), which leave it 15
cycles, so a sample never waits for the ring and samples are not checked against it. A stall holds the
ring and the beats alike.

The multiply-accumulate pipeline has five stages: the sample and its 40 weight bits are registered at
the take, then the carry-save words of eight 10 x 12 products, then the products, then the sum over the
two antennas of the beat, then the sum of the two beats. Each product is formed from five radix-4 Booth
partial products of the sample, selected by the weight's digits. A negative partial product is
inverted, and its carry-in joins the sum as one more operand. A carry-save tree of three full-adder
levels reduces the six operands to a sum word and a carry word, which are registered and added in the
next stage. The multiply is split there because the sample and weight registers are placed far apart,
and the first cycle also carries the wire between them.

``z`` leaves through a four-entry queue, one resource element per transfer, with the symbol's last
element marked. The queue entry carries the job's format, which routes it to the demapper (format 2)
or to the deprecoder (format 3). A sample beat that starts a resource element takes a credit, and the
credit returns when the element leaves the queue, at the earliest seven cycles later. Four credits
therefore sustain one element every two cycles with nothing to spare, and a longer pipeline needs a
deeper queue.

LLRs
----

``demapper`` starts the Gold sequence of 38.211 section 5.2.1 at ``n = 1600`` in the cycle the job is
started: ``x1`` starts from a constant and ``x2`` from ``c_init`` through a 31 x 31 GF(2) jump matrix,
both computed by constant functions. The sequence then advances two bits per transfer across both code
blocks. Each component is made an absolute value plus half a step (one adder with carry-in), then
shifted, saturated to 31 and given the sign of the value, inverted when the scrambling bit is 1. The
shift travels with the data, so a new job may start while the last one is still in the pipeline. The
output carries two LLRs and the job bit index of the first.

Rate recovery
-------------

RM jobs add both LLRs of a transfer in one cycle to accumulators ``j mod 32`` and ``j + 1 mod 32``,
saturated at 2047. The 32 accumulators form a ring that turns by two places on every transfer, so the
transfer always meets ``acc[0]`` and ``acc[1]`` and no accumulator is addressed. The sum is split at bit
6, and the upper half takes its neighbour above or below by the lower half's carry and the LLR's sign.
The ring is not cleared between jobs. During a job's first 16 steps the head counts as zero, so every
accumulator is written once before it is read.

After the last transfer the ring turns on until accumulator 0 is back at the head. That takes
``(16 - E / 2) mod 16`` steps, which is 0, 4, 8 or 12, and it overlaps the wait for the job's verdict.
The accumulators are then offered with ``K`` once the verdict is good. A format 3 RM job still borrows a
free channel buffer for the deprecoder.

Polar jobs use the channel buffers ``u_chan_buf0`` and ``u_chan_buf1``. Each buffer is in one of four
states:

=========== ===================================================================================
State       Meaning
=========== ===================================================================================
free        no job owns it
fill        flag words are written or LLRs accumulated; the deprecoder may use words 32 to 63
held        its block is complete and waits for the copy of the flags, the deprecoder, the job's
            verdict or the decoder
decode      ``polar_decoder`` owns it and reads it through ``cb_rd_en``, ``cb_rd_addr``, ``cb_rd_data``
            until ``cb_release``
=========== ===================================================================================

A polar job starts only when a buffer is free and no buffer is held, so the register that holds the
last polar ``job_t`` serves every block waiting for the decoder. RM jobs keep their own flag and ``K``,
and leave that register alone. Blocks are offered in order, block 0 before block 1.

**Flag words.** Each flag beat gives two words, ``2j`` and ``2j + 1``, written with their LLR fields at
0, or at +63 for shortened positions. Position ``p`` is shortened when shortening is selected and
``Pinv(p / B) B + p mod B >= E_r`` with ``B = N / 32``. For ``N = 32`` the second word is written but
never read. The flags go from the beat straight into the two lanes, which are free when a beat is
taken.

Both sides of the shortening test are scaled by ``32 / B`` to ten bits. The upper five bits of the
position are then the pattern entry ``Pinv(p / B)``, and the lower five depend on the field and ``N``
alone. A field is shortened when its entry is above the upper half of the scaled ``E_r``, or equal to
it with the lower half at or above. The lower comparisons of the 32 fields are made once per job. The
mask of a word is registered in the cycle before its capture.

**Positions.** ``channel_address`` starts one cycle after the job or the block, from the job register.
It finds the triangle side ``T`` by a seven-step binary search of two cycles a step. The area of each
candidate side is the area of the side found so far plus a shifted copy of that side and a constant,
so no multiplier is needed. It then walks the triangle of 38.212 section 5.4.1.3 column by column,
skipping the empty places, with the row step and the column end kept in registers. Each index is mapped
through the bit selection of section 5.4.1.2 (modulo ``N``, ``+ N - E_r`` or as is, with ``N - E_r``
taken at the start) into one register, and through the sub-block interleaver of section 5.4.1.1 into a
four-entry queue that holds positions ahead of the LLRs.

**Read-modify-write.** A transfer takes four port operations on the filling buffer: read A, read B,
write A, write B. In the cycle after a read the word goes unchanged into a 256-bit lane register, and
the addressed field, with its lowest three bits already added to the LLR's, into an 8-bit register.
The rest of the add and the saturation at 63 are made on the way to the macro, where the sum replaces
the field in the lane's word. The lower six bits of field and LLR are added as unsigned, and the two
sign bits then choose between the sum, the sum less 64 and a limit. A transfer waits in one register
while the transfer before it is in the sequencer, so the sequencer does not reach the LLR ready. The
next transfer starts in the cycle of write B, so the rate is one LLR every two cycles with the port to
itself. Flag words and the copy below use the same four-step sequence.

When both LLRs fall in one word, read B returns the same stale word as read A, because write A comes
later. Write B then puts lane A's sum into its field as well. When both LLRs fall in one field, lane
B's field starts from lane A's sum.

**Deprecoder port.** A free-running phase bit splits the cycles. In one phase the fill operation has the
port and the deprecoder gets it only when no fill operation waits. In the other phase the deprecoder has
priority. A request is therefore granted within two cycles. The fill operation and the deprecoder share
one read data select, set to the buffer of the last granted access, so ``dep_rdata`` is valid in the
cycle after a granted read. The select flop has eight copies, one for each 32 bits of the word, and the
field that a read-modify-write needs is picked from each macro's word before the buffer select. Both
macros share one write bus, because the decoder only reads. The grant depends on the deprecoder's
request, which arrives too late to steer 256 write-data pins, so the write data takes the deprecoder's
word whenever the deprecoder is in a write-back and the fill is not writing outside the deprecoder's
phase. This select is formed from flops alone and equals the grant in every cycle that writes. A request
is granted only to a buffer in the fill or held state. ``dep_fill_buf`` names the buffer that a new
symbol should use. It stays on block 0's buffer until block 1 has a buffer of its own.

**Two code blocks.** After ``E_r`` LLRs block 0's buffer is held and the LLR input stops. When the other
buffer is free, its first ``max(N / 32, 2)`` words are written from block 0's flags, with the LLR fields
at their initial values (the copy). Block 1 then fills the second buffer and block 0's buffer may be
handed over. When the other buffer is in use by the decoder, block 0 simply waits.

**Spanning symbol.** The deprecoder keeps its symbol in the buffer named at the symbol's start and
reports it with ``dep_busy`` and ``dep_buf``. A held buffer is not handed over while the deprecoder
holds a symbol in it. This keeps block 0's buffer back until the rest of a symbol that spans both
blocks has been read out.

**Verdict.** ``rr_end_valid`` comes once per started job after its last sample. A block is handed over
only after a good verdict. After a bad one the job's buffers are freed once its fill is over, and RM
accumulators are dropped.

Interfaces
----------

=============================== ====================================================================
Link                            Signals
=============================== ====================================================================
slice to ``front_ctrl``         ``in_valid``, ``in_take``, ``in_data[63:0]``, ``in_last``, ``in_user``
``front_ctrl`` to ``combiner``  ``comb_job_valid/ready``, ``job``; ``smp_valid/ready``, ``smp_data``;
                                ``comb_busy``, ``comb_wgt_error``
weight slice to ``combiner``    ``wgt_valid``, ``wgt_ready`` (the take), ``wgt_data[79:0]``, ``wgt_last``
``combiner`` to units           ``z_re[24:0]``, ``z_im[24:0]``, ``z_sym_end``; ``dmp_valid/ready``
                                (format 2), ``dep_valid/ready`` (format 3)
deprecoder to ``demapper``      ``x_valid/ready``, ``x_re[15:0]``, ``x_im[15:0]``
``demapper`` to rate recovery   ``llr_valid/ready``, ``llr0[5:0]``, ``llr1[5:0]``, ``llr_index[12:0]``
``front_ctrl`` to rate recovery ``rr_job_valid/ready``, ``rr_abort``, ``rr_end_valid``, ``rr_end_bad``,
                                ``flag_valid/ready``, ``flag_data[63:0]``
rate recovery to RM decoder     ``rm_valid``, ``rm_ready``, ``rm_acc[383:0]`` (12 bits each), ``rm_k``
rate recovery to polar decoder  ``cb_valid/ready``, ``cb_job``, ``cb_block``; ``cb_rd_en``,
                                ``cb_rd_addr[4:0]``, ``cb_rd_data[255:0]``, ``cb_release``
deprecoder storage              ``dep_fill_buf``, ``dep_busy``, ``dep_req``, ``dep_buf``, ``dep_we``,
                                ``dep_addr[4:0]``, ``dep_wdata``, ``dep_gnt``, ``dep_rdata``
``front_ctrl`` to ``crc_out``   ``desc_valid/ready`` and the descriptor fields
=============================== ====================================================================

``cb_job`` must be registered by the decoder when it takes the block. The deprecoder's job strobe has
no ready, so the top ties ``dep_job_ready`` high.

Verification
------------

The unit testbench (``tests/unit/front``, ``make`` there) runs the four units with the input slices,
a clock gate driven by ``pipe_en``, the real deprecoder or a stand-in that reads its words back during
the readout, and stand-ins of both decoders and ``crc_out``. It compares every combined value, every
LLR, every channel-buffer word at handoff and every RM accumulator set with the model's dumps, and
every descriptor with the status words. Runs use ``tests/cases/smoke`` and two cases written by
``gen_front_cases.py`` with the model: one with every malformed kind between good jobs, one with every
format 3 PRB count, ``N`` from 32 to 1,024, all three bit-selection modes, full-scale RM and
``E = 4,608``.

================================================ ====================================================
Run                                              Shows
================================================ ====================================================
smoke, smoke with the real deprecoder            bit-exact front end, C = 2, split inside a symbol
smoke, decoder holding each buffer 3,000 cycles  block 0 waits for the other buffer (C = 2)
smoke, 50% input stalls in bursts                weights taken while samples are missing
smoke, weights 1,500 cycles late                 samples wait for weights without a hang
smoke, core reset inside jobs 1 and 6            the next jobs are bit-exact after the reset
front_malformed, stalls; real deprecoder         every malformed kind, good jobs after them
front_sizes, stalls; real deprecoder             all sizes and modes listed above
================================================ ====================================================

``scripts/unit_synth.sh`` (Yosys and ABC on the ASAP7 slow-corner cells, one unit alone, before
buffering) gives the following cell counts:

================= ======= ======
Unit              Cells   Flops
================= ======= ======
``front_ctrl``    2,341   276
``combiner``      10,582  2,328
``demapper``      2,147   340
``rate_recovery`` 10,621  1,470
================= ======= ======

The ``rate_recovery`` count includes ``channel_address``. An earlier estimate of the same kind gave 608,
743 and 277 cells for ``axis_slice`` at widths 66, 81 and 33. These counts are estimates, not flow
results.
