Back end, crossings and top level
=================================

These notes cover ``rm_decoder``, ``crc_out``, ``apb_regs`` with ``core_crossing``, the reset chains
and ``pipe_en`` in ``pucch_decoder``. Every unit except the boundary slices, the crossing logic and the
reset chains runs on its own gated copy of ``clk``, so a stall is invisible inside it.

RM decoder
----------

``rate_recovery`` presents the 32 accumulators and ``K`` with a valid strobe and holds them until
``acc_ready``. The decoder reads them in place and raises ``acc_ready`` in the cycle that issues the last
mask, so it needs no copy of the accumulators.

One mask enters the transform every cycle, masks in ascending order. The signs of each mask are
registered a cycle ahead in ``flip`` and applied to the accumulators in front of the first butterfly
level. The levels over label bits 1, 2, 3 and 4 take three register stages, with bits 3 and 4 in one
cycle. Label bit 0 gets no butterfly level. For the pair of indices 2p and 2p+1, with a and b the
values at those positions, F(2p) = a + b and F(2p+1) = a - b, so the larger magnitude of the two is
always |a| + |b|. The pair stage forms a + b or a - b, whichever has that magnitude, and the next stage
takes the magnitude. The pair reports index 2p+1 only when a and b are both nonzero with opposite signs,
otherwise 2p, which also gives a tie to the lower index. The sign of the reported F is that of a, or of
b when a is 0. ``|F|`` is at most 32 x 2047 = 65,504, so the metric never saturates.

Pairs outside ``0 .. 2^(min(K,6)-1) - 1`` read a magnitude of 0. Both indices of a pair fall on the same
side of that limit because K is at least 3. The disabled pairs sit above every searched index, so with
ties going to the lower index they never win.

The maximum over the 16 pairs is a tree of four compare levels with a register after each. The maximum
over masks keeps the running best and replaces it only on a strictly larger value, which gives the first
largest ``|F|`` in search order.

========================== ==========================================
Step                       Cycles after the accumulators are valid
========================== ==========================================
start                      1
masks issued               ``2^(K-6)`` for K > 6, else 1 (at most 32)
transform                  3
pair and magnitude         2
index tree                 4
best over masks            1
========================== ==========================================

The unit bench measures 42 cycles from valid accumulators to ``rm_valid`` at K = 11, and the top-level
bench reports ``rm_cycles`` of 45 against the limit of 64. ``model/schedule.py`` counts the same 45.

We kept one mask a cycle, because 32 masks must pass in about 48 cycles to leave room for the pipeline
and the output. Half a mask a cycle would take 64 cycles for the masks alone. At two masks in three
cycles the levels would have to be shared between masks, and by our estimate the operand multiplexers
and extra registers cost about what the shared adders save. The levels over bits 3 and 4 share a
stage at a slack of +396 ps in ``scripts/unit_synth.sh``. The same merge for the sign flip and bits 1
and 2 gave +369 ps and 13,969 cells against 13,732 for separate stages, so those stay apart.

Output unit
-----------

``crc_out`` keeps a queue of four job descriptors from ``front_ctrl`` and serves them in order. A
malformed job gives its status word at once, because no decoder result follows it. An RM job waits for
``rm_valid`` and gives one payload word and its status word. A polar job goes through the steps below
once per code block.

* Path choice. The eight slot keys (inactive, CRC failed, metric, slot) are registered as they arrive
  from the decoder, then compared in a three-level tree, four cycles in all, and the smallest key wins.
  The register keeps the decoder's metric flops and the first compare in separate cycles, because the
  metrics come from the far side of the polar decoder. Slot 0 is always active, so the choice is never
  empty. The payload length and ``K_r - 1`` are taken from the descriptor in the same cycles.
* Traceback. ``K_r`` is ``A_r + 11`` when the job's A is 20 or more and ``A_r + 6`` otherwise. The
  descriptor has no CRC length, so A is recovered as ``C * A_r`` less the filler bit. The history macro
  (``u_hist_mem``) is read from word ``(K_r - 1) / 4`` down to word 0, one word a cycle. The read data
  is registered, and the slot chain resolves four entries a cycle from that register. In the first word
  the entries above ``K_r - 1`` are replaced on capture by entries that keep every slot and decide 0.
* Write-back. The decided bits enter a 32-bit group register, four a cycle. Once word ``8j`` has been
  resolved the group holds ``c_32j`` to ``c_32j+31``, and in the next cycle it is written to bits 31:0 of
  history word ``8j``, which that word no longer needs. The write takes the place of one read.
* Payload. History word ``8j`` is read back for j = 0 upward, one group for each payload word, whenever
  the payload word register is empty or being sent. A block with the filler bit reads one group more and
  forms each word from bits 31:1 of its own group and bit 0 of the next. Bits past ``P_r`` are masked
  to 0.
* ``pol_ready`` is high in the cycle that takes the last group from the macro. The decoder may then start
  its next block and overwrite the history while the last payload words are still leaving.

The history macro has one port. The decoder's writes (``hist_we``) never meet the unit's own reads and
write-backs, because the decoder writes only between a ``pol_ready`` and its next result.

======================================= ======================================
Step (N = 1,024, A = 500, K_r = 511)    Cycles
======================================= ======================================
path choice                             4
traceback, 128 reads, 16 write-backs    147
payload words, two cycles each          32
status word                             1
total                                   184
======================================= ======================================

The unit bench measures 184 cycles from ``pol_valid`` to the status word leaving ``crc_out`` with
``out_ready`` held high. The earlier design kept the decided bits in a 1,024-bit stack and took 148
cycles. The write-back costs 35 cycles of the polar job and saves about 3,300 cells, and the key
register one more. The top-level bench reports ``polar1024_cycles`` of 4,090 against the limit of
4,600 (run ``rtl-timing-merge``).

Status words follow the decoded-stream format of the interface document. A malformed job reports a
metric of 0, ``crc_ok`` clear and block 0. The counter events are ``event_job`` on every last status
word, ``event_crc_fail`` on the status word of every decoded polar block with ``crc_ok`` clear (a
malformed job is not decoded and does not count), and ``event_errors`` on the
last status word with the number of set flags among ``error`` and ``wgt_error``.

Clock-domain crossings
----------------------

Every signal that enters a domain from the other one passes a ``sync_2ff``. Data buses are held stable
while their request is high and are sampled only on the synchronized request, so they need no
synchronizer of their own.

=============== ======================== ==================== ============================================
Crossing        Request, data            Answer               Rule
=============== ======================== ==================== ============================================
settings        ``set_req``,             ``set_ack``          four-phase, core captures into its shadow
                ``set_data[9:0]``                             at once and raises ``settings_valid``
settings needed ``settings_needed``      none                 level, high from core reset until the first
                                                              capture
clear           ``clear_req``            ``clear_ack``        four-phase, core clears its counters
counters        ``count_req``,           ``count_ack``        four-phase, APB copies on the synchronized
                ``count_data[95:0]``                          request
core in reset   ``core_in_reset``        none                 level, read as STATUS bit 0
=============== ======================== ==================== ============================================

The crossing logic on the core side runs on the free clock. It acknowledges a settings transfer in
the cycle after the request is seen, whatever ``pipe_en`` does, and ``front_ctrl`` copies the shadow
only when it takes a job's first header beat.

We start a settings transfer only when both ``set_req`` and the synchronized ``set_ack`` are low, so a
handshake cut short by either reset finishes cleanly before the next one. A transfer starts when a
write to LLR_SHIFT is pending or when the core asks for settings. A write that arrives during a
transfer stays pending and is sent when that transfer ends, so the core always ends with the last value
written.

* After a core reset ``settings_needed`` is high until the next capture. The APB side sees it and
  resends, so the resend does not depend on the APB side seeing the reset itself. A core reset shorter
  than one APB cycle can be missed by STATUS bit 0, and that is its only effect.
* The core captures a request only after it has seen ``set_req`` low since its reset
  (``set_req_seen_low``). A request that it sees high in its first cycle after the reset, whether left
  over from before the reset or raised during it, is acknowledged without a capture, because a newer
  write or an APB reset can stand behind it. ``settings_needed`` stays high, so the APB side sends its
  current value once that handshake has ended.
* After an APB reset the pending flag comes up set and the reset values are sent. ``set_data`` has no
  reset, so an APB reset never changes it under a capture in flight.
* The core counts events only in cycles with ``pipe_en`` high, because those are the cycles in which
  ``crc_out`` actually moves. The qualified events are registered before the counters, so a count lands
  one cycle after its event, and each counter adds in bytes with the carries looked ahead. A counter
  change, a clear or a settings capture marks the counters for a new copy. The copy after a settings
  capture brings the APB side up to date after an APB reset.
* While ``settings_needed`` is seen the APB side holds its counter copies at 0 and drops any copy
  that arrives. A copy cut short by a core reset can therefore be torn, but it is never shown.

Resets
------

Each domain has a ``reset_sync`` followed by ordinary flops. The synchronizer is the only user of
asynchronous-reset flops and feeds only the first stage. The second stage drives the units' ``rst``,
and a duplicate of it drives ``core_in_reset``. The three port gates and ``pipe_release`` are first
stages of their own. All of these are
timed synchronous signals.

For a core reset pulse that covers ``k`` rising edges of ``clk`` (``k`` may be 0 for a pulse between
edges, because the synchronizer clears asynchronously), the synchronizer releases two edges after the
pulse ends and the stages follow one edge each. ``core_rst`` is then high for ``k + 2`` cycles and the
force term (``pipe_release`` low, one edge earlier) holds every clock gate open in the same cycles, so every unit register sees at least two
reset edges. The boundary slices reset in the same cycles and stay empty. The handshakes need no time
of their own because the settings resend is requested by a level that lasts until the capture.

The APB register file lets an access win over its own synchronous reset. The internal APB reset
ends four edges after ``apb_presetn`` rises, and a read or a write in the first cycle after the port
reset must still complete normally. The master drives no access while ``apb_presetn`` is low, so this
changes nothing during the reset itself.

The logic therefore needs only a pulse that the synchronizer flops take reliably. The interface asks
for 8 cycles of ``clk`` for ``rst_n`` and 8 cycles of ``apb_pclk`` for ``apb_presetn``, which leaves a
wide margin over the two-stage synchronizer and the one cycle of the port gates. While ``core_rst`` is
high ``s_axis_ant_tready``, ``wgt_ready`` and ``m_axis_dec_tvalid`` are held low by the port-gate flops.

Pipeline enable
---------------

``pipe_en`` is a register. It is loaded with the AND-OR of the values that its five terms will hold
after the same edge:

::

    pipe_en_next = !pipe_release
                 | !(dec_cannot_accept_next | (stream_after & !ant_holds_beat_next & complete_after))

========================== ====================== ===================================================
Term                       Unit                   Meaning at the next edge
========================== ====================== ===================================================
``pipe_release``           top                    low forces the gates open
``dec_cannot_accept_next`` output ``axis_slice``  the slice will hold two beats
``stream_after``           ``front_ctrl``         inside a job's samples
``ant_holds_beat_next``    antenna ``axis_slice`` a beat will wait for the core
``complete_after``         ``combiner``           the table will hold every weight of the current hop
========================== ====================== ===================================================

The slices run on the free clock, so their terms are the next states of their own flops.
``front_ctrl`` and ``combiner`` run behind their gates, so ``stream_after`` and ``complete_after`` are
their next states while ``pipe_en`` is high and their present values while it is low. The register
therefore holds in every cycle the value that the AND-OR of the five flop outputs would give, and
behaviour at the ports is unchanged.

``pipe_en`` drives the enable of one ``clock_gate`` per unit and one per macro, with ``scan_en`` on
the test enable. The units and their macros run on the gated clocks. The slices stay on the free
clock, so their core-side pops (``in_take``, the combiner's weight ready) and the output push are
ANDed with ``pipe_en``. Output events for the counters are qualified the same way.

The layout splits each gate into copies near its registers, so ``pipe_en`` reaches several hundred
gate enables across the die. As an AND-OR of flops in the three slices, the front control and the
combiner, it started with about 400 ps of logic and wire between those units before its own buffer
tree, and the gating checks missed by up to 280 ps after the tree (runs/flow-pass8.rst). As a
register, it starts the broadcast at its clock-to-output delay, and the AND-OR moves to the register's
input, which has the whole cycle.

The force term is taken from ``pipe_release``, a first stage of its own, so that synthesis cannot
merge it with ``core_rst``. A keep attribute did not prevent that merge, and ``pipe_en`` then started
behind the reset's buffer tree, about 550 ps into the cycle at the slow corner (run flow-pass4).

Size
----

Yosys estimates for these units from ``scripts/unit_synth.sh``, mapped to the ASAP7 cells at the slow
corner (``synth -flatten``, ``dfflibmap`` and ``abc`` with a 1,111 ps target). The history macro is
counted as one cell. The slack is the worst register-to-register slack with ideal wires at 1,111 ps,
and we keep it at +380 ps or more because placement adds 35 to 40% to these delays.

============== ============ ======== ===========
Unit           ASAP7 cells  Flops    Worst slack
============== ============ ======== ===========
rm_decoder     13,732       2,406    +396 ps
crc_out        2,560        521      +400 ps
core_crossing  1,312        312
apb_regs       718          197
============== ============ ======== ===========

The RM transform is most of the total: four butterfly levels of 32 adders, 16 pair adders and the
registers between them. In ``crc_out`` the largest registers are the captured history word (128 flops)
and the payload word and groups (96 flops).
