Beguine-PUCCH interface
=======================

The block decodes the UCI of one PUCCH format 2 or format 3 transmission per job. A job enters on the
antenna stream as a header and then the combined-to-be samples of its data resource elements, the
channel estimator delivers one set of combining weights per PRB and hop on the weight port, and the
decoded payload leaves on the decoded stream. Settings and counters sit behind an APB port on its own
clock.

Ports
-----

=========================== ===== ===== ======================================================
Port                        Dir   Width Function
=========================== ===== ===== ======================================================
``clk``                     in    1     core clock, 900 MHz (``core_clk``)
``rst_n``                   in    1     core reset, active low, asynchronous assertion
``s_axis_ant_tdata``        in    64    header word or two antennas of one resource element
``s_axis_ant_tvalid``       in    1     AXI4-Stream valid
``s_axis_ant_tready``       out   1     AXI4-Stream ready
``s_axis_ant_tlast``        in    1     last beat of a job
``s_axis_ant_tuser``        in    1     header beat
``wgt_data``                in    80    combining weights of one PRB, four antennas
``wgt_valid``               in    1     weight valid
``wgt_ready``               out   1     weight ready
``wgt_last``                in    1     last PRB of a hop
``m_axis_dec_tdata``        out   32    payload word or status word
``m_axis_dec_tvalid``       out   1     AXI4-Stream valid
``m_axis_dec_tready``       in    1     AXI4-Stream ready
``m_axis_dec_tlast``        out   1     last beat of a job
``apb_pclk``                in    1     APB clock, 100 MHz, asynchronous to ``clk`` (``apb_clk``)
``apb_presetn``             in    1     APB reset, active low, asynchronous assertion
``apb_psel`` ...            in          APB3 request (``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``)
``apb_prdata``              out   32    read data
``apb_pready``              out   1     always high: every access completes in its access phase
``apb_pslverr``             out   1     error response
``test_mode``               in    1     scan test: bypasses the reset synchronizers
``scan_en``                 in    1     scan shift enable
``scan_in``                 in    16    scan chain inputs (chains 0 to 14 on ``clk``, chain 15 on ``apb_pclk``)
``scan_out``                out   16    scan chain outputs
=========================== ===== ===== ======================================================

All three streams use the AXI4-Stream rule: a beat is transferred in a cycle in which valid and ready
are both high. A source must not withdraw valid or change the beat while valid is high and ready is
low. Every data port meets a boundary register with no logic in between but the register slice's own
multiplexer and the reset gating.

Job header
----------

A job starts with header beats (``tuser`` high). Polar jobs carry ``N/64`` frozen-flag beats after the
two fixed beats (one beat for N = 32, whose upper half is ignored); RM jobs carry only the two fixed
beats.

Beat 0:

=========== ========== =====================================================================
Bits        Field      Meaning
=========== ========== =====================================================================
0           format     0 = format 2, 1 = format 3
1           code       0 = RM(32,K), 1 = polar
12:2        A          payload bits of the whole UCI, 3 to 11 for RM, 12 to 1706 for polar
13          seg        number of code blocks C minus one (38.212 section 6.3.1.2.1)
15:14       crc        CRC length code: 0 none (RM), 1 = CRC-6, 2 = CRC-11
19:16       log2n      log2 of the mother code length N, 5 to 10 (polar only)
24:20       mrb        PRBs, 1 to 16 (format 3: 1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15 or 16)
28:25       nsym       data symbols, 1 to 2 for format 2, 1 to 12 for format 3
32:29       nsym_hop1  data symbols of the first hop; equal to nsym when there is no hopping
33          hop        intra-slot frequency hopping: weights are sent for two hops
63:34       reserved   zero
=========== ========== =====================================================================

Beat 1:

=========== ========== =====================================================================
Bits        Field      Meaning
=========== ========== =====================================================================
30:0        c_init     initial value of the scrambling sequence (38.211 section 6.3.2.5.1)
31          reserved   zero
33:32       npc        number of parity-check leaves, 0 to 3
43:34       pc0        leaf index of the first parity-check bit
53:44       pc1        leaf index of the second parity-check bit
63:54       pc2        leaf index of the third parity-check bit
=========== ========== =====================================================================

Frozen-flag beat ``j`` carries the flags of leaves ``64j`` to ``64j+63``, leaf ``64j+i`` in bit ``i``.
A flag of 1 marks a frozen leaf. Parity-check leaves have a flag of 0 and are named in ``pc0`` to
``pc2``. The SoC computes the frozen set and the parity-check positions (38.212 section 5.3.1.2),
including the leaves frozen by puncturing or shortening; the block takes the set as given. A
parity-check name that points at a frozen leaf, at a leaf at or above ``N``, or repeats an earlier
name is ignored. Reserved bits are ignored.

Derived values, used below and in the status checks:

* ``E`` is the number of coded bits of the job: ``16 * mrb * nsym`` in format 2 and ``24 * mrb * nsym``
  in format 3.
* ``C = seg + 1``. ``A' = C * ceil(A / C)``, and a filler bit of value 0 leads the first block when
  ``A`` is odd and ``C = 2``. ``A_r = A' / C``, ``L`` = 0, 6 or 11, ``K_r = A_r + L``, ``E_r = floor(E / C)``.
* ``N = 2^log2n``. Bit selection (38.212 section 5.4.1.1) is repetition if ``E_r >= N``, puncturing if
  ``E_r < N`` and ``16 * K_r <= 7 * E_r``, and shortening otherwise.

A job is malformed when any of these holds; it is then consumed up to its ``tlast`` beat and answered
with one status word whose ``error`` bit is set:

* RM with ``A`` outside 3 to 11 or ``crc`` not 0, or polar with ``A`` below 12, ``crc`` not 1 for
  ``A`` of 12 to 19 or not 2 for ``A`` of 20 and up, ``K_r > E_r``, ``K_r > N``, ``log2n`` outside 5 to 10;
* RM with ``seg`` set, or polar with ``A`` above 1706;
* ``mrb``, ``nsym`` or ``nsym_hop1`` outside the ranges above, ``hop`` clear with ``nsym_hop1`` not
  equal to ``nsym``, or ``hop`` set without ``1 <= nsym_hop1 < nsym``;
* a polar job whose number of information leaves differs from ``K_r``;
* ``tlast`` on a header beat, on a sample beat before the last, or missing from the last sample beat
  (every later beat up to the next ``tlast`` then belongs to the malformed job), or ``tuser`` high
  on a sample beat or low on a header beat.

A job swallowed by a missing ``tlast`` takes no weights, so the estimator's weights for it would be
taken by the job after it. The SoC must withhold the weights of such a job, or reset the core, to
keep the weight stream in step.

Samples
-------

After the header come the data resource elements of the job, symbol by symbol, and within a symbol
PRB by PRB and subcarrier by subcarrier in ascending order, DMRS resource elements removed. A format 2
PRB has 8 data resource elements per symbol, a format 3 PRB has 12. Each resource element takes two
beats: antennas 0 and 1, then antennas 2 and 3.

=========== ==========================================================
Bits        Field
=========== ==========================================================
15:0        I of the first antenna of the beat, 12 bits sign-extended
31:16       Q of the first antenna
47:32       I of the second antenna
63:48       Q of the second antenna
=========== ==========================================================

Only bits 11:0 of each field are used; the upper four bits are ignored.

Weights
-------

``wgt_data`` holds the weights of one PRB, 10-bit two's complement:

============== ==================================================
Bits           Field
============== ==================================================
20a+9:20a      real part of the weight of antenna a (a = 0 to 3)
20a+19:20a+10  imaginary part
============== ==================================================

The estimator sends ``mrb`` weights per hop in PRB order, with ``wgt_last`` on the last, and two hops
per job when ``hop`` is set, one otherwise. Weights for a job may arrive before, during or after its
header, but before the header is parsed only the first weight beat is taken, because the hop size is
not known yet. A job whose header passes its checks takes all its weights, ``mrb`` per hop, even when its
samples then turn out malformed, and a job whose header fails takes none. The weight table holds the weights of the current hop; the weights of the next hop or job are
taken only once the current hop's resource elements have all been combined. A weight beat whose
``wgt_last`` does not match the count is taken as counted, and the job's status word gets its
``wgt_error`` bit.

The combined value of one resource element is ``z = sum over a of w_a * r_a`` (complex product, no
conjugation; the estimator delivers the weights ready to apply). The full-precision sum has 25 bits.

Decoded stream
--------------

Each code block gives its payload words and then one status word. The job's last status word carries
``tlast``. RM jobs give one payload word. Polar block ``r`` gives ``ceil(P_r / 32)`` payload words,
where ``P_r = A_r`` except that the first block of a job with odd ``A`` and ``C = 2`` drops its filler bit,
so ``P_0 = A_r - 1``. Payload bit ``32j + i`` of the block is in bit ``i`` of word ``j``; unused bits are 0.
The payload is the UCI ``a_0`` onwards in transmission order, the CRC bits removed. A malformed job gives only its status word, with ``error`` set, ``code`` from the header, ``metric``,
``crc_ok`` and ``block`` zero, and ``tlast``. A job of two blocks carries ``wgt_error`` in both status
words.

=========== ============ ==========================================================================
Bits        Field        Meaning
=========== ============ ==========================================================================
15:0        metric       polar: path metric of the chosen path; RM: best correlation magnitude (saturated)
16          crc_ok       polar: the chosen path passed its CRC; RM: 1
17          block        code block index
18          error        malformed job; no payload words precede this status word
19          wgt_error    the weight count of a hop did not match ``wgt_last``
20          code         0 = RM, 1 = polar
31:21       reserved     zero
=========== ============ ==========================================================================

Jobs leave in the order in which they arrived.

APB registers
-------------

APB3 with ``apb_pready`` always high. Addresses are byte addresses; only word accesses at addresses
that are multiples of 4 are defined.

======= ============= ==== =========================================================================
Offset  Name          Type Fields
======= ============= ==== =========================================================================
0x000   ID            RO   0x50554343
0x004   LLR_SHIFT     RW   [4:0] ``llr_shift``, right shift of combined values before LLR rounding,
                           0 to 24 (reset 10); [12:8] ``pre_shift``, right shift of combined format 3
                           values before the inverse DFT, 0 to 24 (reset 8); other bits read 0
0x008   STATUS        RO   [0] ``core_in_reset``; [1] ``settings_busy``, a settings transfer to the
                           core is in flight; [2] ``settings_valid``, the core holds the current settings;
                           [31:3] read 0
0x00C   JOBS          RO   jobs completed since the counters were last cleared
0x010   CRC_FAILS     RO   polar code blocks whose chosen path failed its CRC
0x014   ERRORS        RO   malformed jobs and weight count errors
0x018   CLEAR         WO   write 1 to bit 0 to clear the three counters
0x01C   DECODE_CYCLES RO   [15:0] cycles of ``clk`` from the polar decoder's start on the last
                           block it took to the acceptance of the next ``tlast`` beat;
                           [31:16] the same from the RM decoder's start; both saturate
                           at 65535 and are 0 until measured
======= ============= ==== =========================================================================

An access gets ``apb_pslverr`` when it reads a write-only or writes a read-only register, addresses
an unmapped offset, or when it touches LLR_SHIFT, JOBS, CRC_FAILS, ERRORS, CLEAR or DECODE_CYCLES
while the core is
in reset. An erroneous write changes nothing. ``apb_prdata`` is 0 in the access phase of a write and
of an access that gets ``apb_pslverr``. Values written to LLR_SHIFT above 24 in either field are
stored as 24.

The APB side sees the core reset through a synchronizer. For up to three cycles of ``apb_pclk`` after
``rst_n`` falls, and after the core reset ends, STATUS bit 0 and the ``apb_pslverr`` of the core
registers may show either state, and a core reset shorter than one ``apb_pclk`` cycle may not show at
all.

Settings reach the core through a request and acknowledge handshake. A write to LLR_SHIFT starts a
transfer when none is in flight, and otherwise is sent when the one in flight ends, so the core always
ends up with the last value written. The core applies new settings only between jobs: a job uses the
settings that the core held when its first header beat was taken. After either reset ends the APB side
sends its current settings again, and the core takes no header beat until they have arrived.

The counters live in the core and are copied to the APB side after every change; a read returns the
last copy. JOBS counts every job including malformed ones, and wraps at 2^32. CLEAR reaches the core
through the same kind of handshake. A CLEAR that an APB reset cuts short may or may not clear the
counters.

New counts reach the APB registers at most 13 cycles of ``apb_pclk`` (130 ns) after the ``apb_pclk``
edge that ends a CLEAR's access phase, and after the ``clk`` edge that takes the ``tlast`` beat
completing a job, provided that no earlier CLEAR is still in flight. A read whose setup phase starts
after that returns them. The figure allows one extra cycle at every synchronizer for metastability and
a counter copy that started just before.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each is asserted asynchronously
and released synchronously to its own clock. ``test_mode`` high bypasses both synchronizers.

A core reset aborts every job in the block. Both sources must drop the rest of an interrupted transfer:
after a core reset ends the antenna stream starts with the first header beat of a new job and the weight
port with the first weight of a new job's first hop. While the core is in reset ``s_axis_ant_tready``,
``wgt_ready`` and ``m_axis_dec_tvalid`` are low and the output register slice is empty. A core reset
alone leaves the APB registers as they are; JOBS, CRC_FAILS, ERRORS and DECODE_CYCLES read 0 once
the settings transfer after the reset has completed.

An APB reset alone returns LLR_SHIFT to its reset value, which is then sent to the core; jobs in the
core continue, and a job whose first header beat is taken after the new settings arrive uses them.
The APB reset reaches the APB logic through its synchronizer and two flops, so a settings transfer
can still start at the first two edges of ``apb_pclk`` after ``apb_presetn`` falls, and it then
carries the value held before the reset.

``rst_n`` must stay low for at least 8 cycles of ``clk`` and ``apb_presetn`` for at least 8 cycles of
``apb_pclk``. The specification derives these lengths.

Order of requests that meet
---------------------------

=============================================== =======================================================
Case                                            Outcome
=============================================== =======================================================
APB write to LLR_SHIFT during a job             the running job keeps its settings; the first job whose
                                                first header beat is taken after the transfer completes
                                                uses the new value
Two writes to LLR_SHIFT in quick succession     the core ends with the second value; it may or may not
                                                have held the first for some jobs
Weights for the next hop while the table is     the port's two-entry register slice takes up to two
in use                                          beats, then the port is held (``wgt_ready`` low) until
                                                the current hop's resource elements are combined
Weights before the header                       one beat is taken; the rest wait until the header
                                                is parsed, so the antenna source must send a
                                                job's header without waiting for its weights
Samples of a hop before all its weights         the port's two-entry register slice takes up to two
                                                beats, then the port is held (``s_axis_ant_tready``
                                                low); the weight port stays free, so the block never
                                                waits for a sample while it waits for a weight
Back-pressure on the decoded stream             the whole core holds; no beat is lost or repeated, and
                                                the antenna and weight ports fill their register slices
                                                and then hold
Core reset during a transfer on any port        the transfer is abandoned; see Resets
APB access while only the core is in reset      core registers answer with ``apb_pslverr``; ID and
                                                STATUS read normally
=============================================== =======================================================
