Beguine-PUCCH specification
===========================

Beguine-PUCCH decodes the UCI of one PUCCH format 2 or 3 transmission per job (38.212 section 6.3.1).
It combines four receive antennas with the channel estimator's MMSE-IRC weights, undoes format 3's
transform precoding, descrambles to 6-bit QPSK LLRs, recovers the mother code of each code block and
decodes it with an RM(32,K) decoder or a CRC-aided list-8 polar decoder. It is one flat ASAP7 block,
``pucch_decoder``, clocked at 900 MHz. The ports, formats and registers are in the interface document
(``doc/interface.rst``); this document gives the function bit by bit, the micro-architecture, the
clocking, and the size that fixes the outline.

Data flow
---------

=================== ==========================================================================
Unit                Function
=================== ==========================================================================
``axis_slice``      register slices at the antenna, weight and decoded-stream ports
``front_ctrl``      header parsing, job parameters, malformed-job checks, sample counting, job
                    descriptors for the output
``combiner``        weight table (16 PRBs x 80 bits per hop) and one complex multiply-accumulate
                    pair per cycle
``deprecoder``      format 3 inverse DFT of 12 x ``mrb`` points per data symbol, in words 32 to 63
                    of a channel buffer
``demapper``        Gold sequence, QPSK LLRs, scaling, rounding, saturation, descrambling
``rate_recovery``   RM accumulators, polar channel de-interleaving, inverse bit selection and
                    sub-block de-interleaving into the ping-pong channel buffers
``rm_decoder``      32-point fast Hadamard transforms over the masks
``polar_decoder``   semi-parallel CA-SCL list-8 decoder with ``POLAR_PE`` processing elements a path
``crc_out``         path choice, traceback, output words, job order
``apb_regs``        APB registers, settings and counter crossings
=================== ==========================================================================

Bit-exact function
------------------

The reference model (``model/``) computes every output of the block from its inputs. The RTL matches
it bit for bit. The rules below are the model's.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rs(x, s)`` is a right shift by ``s`` bits with rounding to nearest, ties away from zero:
``sign(x) * floor((|x| + 2^(s-1)) / 2^s)`` for ``s >= 1``, and ``x`` for ``s = 0``.
``sat(x, m)`` clamps ``x`` to ``[-m, m]``. Every saturation in the block is symmetric, so that no
value ever takes the most negative code of its width.

``rsu(x, s)`` is the cheaper right shift with rounding half up, ``floor((x + 2^(s-1)) / 2^s)``,
used only inside the inverse DFT.

Combining and LLRs
~~~~~~~~~~~~~~~~~~

For each resource element ``z = sum over a of w_a * r_a`` at full precision (25 bits), with the
weights of the PRB and hop of the resource element. Symbols ``0`` to ``nsym_hop1 - 1`` use the first
hop's weights and the others the second hop's.

Format 2: resource element ``k`` of the job gives coded bits ``2k`` (from ``Re z``) and ``2k+1``
(from ``Im z``). Format 3: the ``M = 12 * mrb`` combined values of a data symbol are scaled to
``q = sat(rs(z, pre_shift), 32767)`` per component, transformed by the inverse DFT below to
``x_0 .. x_(M-1)``, and ``x_n`` gives bits ``2(sM + n)`` and ``2(sM + n) + 1`` of data symbol ``s``.

Each bit's value ``v`` (a component of ``z`` or ``x``) becomes ``l = sat(rs(v, llr_shift), 31)``,
which is negated when the scrambling bit ``c(j)`` of the bit's job-level index ``j`` is 1. ``c`` is
the Gold sequence of 38.211 section 5.2.1 with ``c_init`` from the header, and runs on across both
code blocks of a segmented job. A positive LLR favours a 0.

Inverse DFT (format 3)
~~~~~~~~~~~~~~~~~~~~~~

The inverse of the transform precoding of 38.211 section 6.3.2.6.4, up to a scale factor, computed
in place by mixed-radix decimation in frequency. The radix list of ``M`` is its factors in the order
4, 4, ..., 2, 3, 3, ..., 5 (as many 4 as possible, then at most one 2, then the 3s, then the 5).
Twiddles are read from one table per ``M``:
``T(k) = ra(16384 cos(2 pi k / M)) + j ra(16384 sin(2 pi k / M))``, where ``ra`` rounds to the nearest
integer, ties away from zero. The per-stage scale ``s_r`` is 1 for radix 2, 2 for radix 3 and 4, and 3
for radix 5.

::

    data = q[0 .. M-1]
    span = M
    for r in radix_list:
        sub = span / r
        for start in 0, span, 2 span, ... < M:
            for i in 0 .. sub-1:
                a[n] = data[start + i + n sub]              for n in 0 .. r-1
                for m in 0 .. r-1:
                    b = rsu(sum over n of a[n] T((n m mod r) M / r), 14)       # exact for r = 2, 4
                    t = b T((i m) M / span)                                     # complex product
                    data[start + i + m sub] = sat(rsu(t, 14 + s_r), 32767)      # per component
        span = sub
    x[n] = data[digit_reverse(n)]

``digit_reverse`` reverses the mixed-radix digits of ``n`` for the radix list, first radix as the
least significant digit of ``n``. The model holds the reference code of this loop.

Rate recovery
~~~~~~~~~~~~~

Sums saturate in the order in which the job's bits arrive (the channel-interleaved order).

RM: the ``E`` LLRs are summed cyclically, ``acc[j mod 32] = sat(acc[j mod 32] + l_j, 2047)`` in bit
order, from zero.

Polar: code block ``r`` takes the LLRs of job bits ``r E_r`` to ``r E_r + E_r - 1``. The last bit of
a job with ``C = 2`` and odd ``E`` is dropped. Within the block the triangular channel interleaver of
38.212 section 5.4.1.3 is undone, then the bit selection of section 5.4.1.2 (repetitions are summed,
punctured positions stay 0, shortened positions are set to +63), then the sub-block interleaver of
section 5.4.1.1. Each sum saturates at plus or minus 63 after every addition, in bit order. The
result is the 7-bit channel LLR of each of the ``N`` codeword positions.

Channel-buffer word ``w`` (0 to 31) holds positions ``32w`` to ``32w+31``: position ``32w+i`` in
bits ``7i+6 : 7i`` and the frozen flag of leaf ``32w+i`` in bit ``224+i``. Words 32 to 63 hold one
format 3 symbol: sample ``n`` in word ``32 + n/8``, bits ``32(n mod 8) + 15 : 32(n mod 8)`` for the
real part and ``+31 : +16`` for the imaginary part.

Polar decoding
~~~~~~~~~~~~~~

Successive cancellation list decoding with ``L = 8`` over the ``N`` leaves, leaf ``i`` decided in
order. Internal LLRs are 8 bits: the 7-bit channel LLRs are sign-extended, ``f(a, b) = sign(a)
sign(b) min(|a|, |b|)`` and ``g(a, b, u) = sat(b + (1 - 2u) a, 127)``. Partial sums are the usual
XOR combinations of the decided bits.

Every aligned group of 16 leaves ``16m`` to ``16m+15`` whose flags are all frozen is a rate-0 node:
its bits are all 0, and each path's metric grows by the sum of ``-y`` over the node's 16 input LLRs
``y`` that are negative. All other leaves are decided one at a time. The penalty of a bit ``u`` at a
leaf with LLR ``y`` is ``|y|`` when ``u`` differs from the hard decision (``y < 0`` gives 1, ``y >= 0``
gives 0), and 0 otherwise.

* A frozen leaf sets ``u = 0``.
* A parity-check leaf (``pc0`` to ``pc2``, the first ``npc`` of them, less any name that repeats an
  earlier one or points at a frozen leaf or at a leaf at or above ``N``) sets ``u`` to bit 0 of the
  path's parity register.
* An information leaf extends each active path by ``u = 0`` and ``u = 1``.

Frozen and parity-check leaves add the penalty of their bit to each path's metric.

History entries of inactive slots are 0.

Metrics are 16-bit unsigned and saturate at 65535. At the start only path slot 0 is active, with
metric 0. At an information leaf, the candidates are ``(slot s, bit u)`` for every active slot, with
candidate index ``2s + u`` and metric ``m_s + penalty``. They are ranked by metric and then by
candidate index, and the candidate of rank ``k`` becomes slot ``k`` for ``k`` = 0 to 7; slots beyond the
number of candidates stay inactive. A slot's path history, partial sums, LLRs, CRC and parity registers
are those of its parent slot, extended by the candidate's bit.

The parity register (38.212 section 5.3.1.2) of each path has 5 bits ``y0`` to ``y4``, starts at zero,
and at every leaf, frozen leaves and rate-0 leaves included, is first rotated
(``y0 y1 y2 y3 y4 <- y1 y2 y3 y4 y0``); then an information leaf sets ``y0 = y0 xor u``. A
parity-check leaf reads ``y0`` after the rotation.

The CRC register of each path (CRC-6 ``D^6 + D^5 + 1``, CRC-11 ``D^11 + D^10 + D^9 + D^5 + 1``,
38.212 section 5.1) starts at zero and takes the information bits in order: ``fb = u xor msb``, shift
left by one, and XOR the polynomial's low terms when ``fb`` is 1. A path passes when the register is
zero after the last information leaf. The filler bit of a segmented job is decoded as an ordinary
information bit.

At the end, the chosen path is the active slot with the smallest ``(metric, slot)`` among those that
pass, and otherwise the smallest among all active slots with ``crc_ok`` clear. The ``K_r`` information
bits of the chosen path in leaf order are ``c_0`` to ``c_(K_r - 1)``; the payload is the first ``A_r``
of them, less the filler bit.

The number of information leaves (flags of 0 that are not parity-check leaves) must equal ``K_r``;
otherwise the job is malformed.

RM decoding
~~~~~~~~~~~

Basis sequences ``M_(i,n)`` are those of 38.212 Table 5.3.3-1. Column 0 is all ones, columns 1 to 5
give each codeword position ``i`` a distinct 5-bit label ``w(i) = sum over n = 1..5 of M_(i,n) 2^(n-1)``,
and columns 6 to 10 are the masks. For each mask value ``m`` (``a_6`` to ``a_10``; only ``m = 0`` for
``K <= 6``, otherwise ``0`` to ``2^(K-6) - 1``) the transform input is
``x(w(i)) = (-1)^(sum over n >= 6 of a_n M_(i,n)) acc[i]`` and
``F(v) = sum over u of x(u) (-1)^(popcount(u and v))``. The search covers indices ``v`` from 0 to
``2^(min(K,6) - 1) - 1``, masks in ascending order and indices in ascending order within a mask, and
keeps the first largest ``|F|``. The payload is ``a_0 = 1`` when that ``F`` is negative, ``a_1`` to
``a_5`` the bits of ``v`` (``a_n`` is bit ``n-1``) and ``a_6`` onwards the bits of ``m`` (``a_n`` is
bit ``n-6``). The metric is
``|F|``. Restricting ``v`` for ``K`` below 6 keeps codewords that use unused basis columns out of the
search.

Unit contracts
--------------

The units are clocked by ``clk`` behind clock gates that ``pipe_en`` enables (see Pipeline enable), so
a stall is invisible inside them. Every unit has a synchronous active-high reset ``rst`` taken from
the core reset chain. Handshakes between units are valid/ready, a transfer in a cycle in which both
are high.

Macro wrappers
~~~~~~~~~~~~~~

Every macro sits in a wrapper whose kit macro instance is ``u_macro``:

=================== =================== =====================================================
Wrapper             Macro               Ports
=================== =================== =====================================================
``ram_64x256``      fakeram7_64x256     ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``,
                                        ``rdata[255:0]``
``regfile_128x64``  fakeregfile_128x64  ``clk``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``,
                                        ``wmask[63:0]``, ``ren``, ``raddr[6:0]``, ``rdata[63:0]``
``ram_256x128``     fakeram_256x128     ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
                                        ``rdata[127:0]``
=================== =================== =====================================================

Read data appears after the clock edge that takes the read and holds until the next edge with the
macro enabled. A write replaces the whole word (the partial-sum macro under its mask). The read data
after an enabled write edge, and after an edge with the enable low, is unknown. Instance names:
``u_chan_buf0`` and ``u_chan_buf1`` (in ``rate_recovery``), ``u_llr_mem0`` to ``u_llr_mem3`` and
``u_psum_mem0``, ``u_psum_mem1`` (in ``polar_decoder``), ``u_hist_mem`` (in ``crc_out``).

Other wrappers: ``clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``; the kit's
``ICGx1_ASAP7_75t_L``), ``sync_2ff`` (``clk``, ``d``, ``q``), ``reset_sync`` (``clk``, ``rst_n_in``,
``test_mode``, ``rst_n_out``: asynchronous assertion, release after two edges, bypassed by
``test_mode``).

Job parameters
~~~~~~~~~~~~~~

``front_ctrl`` decodes the header into one packed structure, ``job_t``, defined in
``rtl/pucch_pkg.sv`` with the derived values (``E``, ``C``, ``A_r``, ``K_r``, ``E_r``, ``N``, bit
selection mode) and the settings in force. Each unit that needs them takes ``job_t`` with a valid
strobe at the start of its part of the job.

Front end to decoders
~~~~~~~~~~~~~~~~~~~~~

* ``combiner`` to ``demapper`` (format 2) and to ``deprecoder`` (format 3): one combined resource
  element per transfer, ``z`` as two 25-bit components, with its symbol's end marked.
* ``deprecoder`` to ``demapper``: one inverse DFT output ``x_n`` per transfer, two 16-bit components,
  in natural order.
* ``demapper`` to ``rate_recovery``: two LLRs per transfer (job bits ``j`` and ``j+1``), 6 bits each.
* ``deprecoder`` storage: a request port into ``rate_recovery`` for words 32 to 63 of a channel buffer
  (``buf``, ``we``, ``addr[4:0]``, ``wdata[255:0]``, ``gnt`` in the same cycle, ``rdata[255:0]`` in the
  cycle after a granted read). The deprecoder names the buffer in which its current symbol started.
  ``rate_recovery`` grants it at least every second cycle.
* ``rate_recovery`` to ``rm_decoder``: the 32 accumulators with ``K`` once all ``E`` LLRs are in.
* ``rate_recovery`` to ``polar_decoder``: a full channel buffer with its block index and ``job_t``;
  the decoder reads words 0 to 31 through ``cb_rd_en``, ``cb_rd_addr[4:0]`` and ``cb_rd_data[255:0]``
  (one cycle after the read) and returns the buffer with ``cb_release``.

Polar decoder to output
~~~~~~~~~~~~~~~~~~~~~~~

The decoder writes one history entry per information leaf, slot ``k`` in bits ``4k+3 : 4k`` (bit
``4k+3`` the decided bit, ``4k+2 : 4k`` the parent slot at that leaf), entry ``e`` of a word in bits
``32e+31 : 32e``, word ``e_count / 4``. It collects four entries before each write, because the macro has
no write mask, and writes a last partial word at the end. Its write port (``hist_we``,
``hist_addr[7:0]``, ``hist_wdata[127:0]``) goes to ``crc_out``, which owns the macro. At the end of a
block it hands over the eight slots' metrics, CRC pass flags and active flags. It starts the next block
only when ``crc_out`` has finished its traceback.

``crc_out`` emits every output word. ``front_ctrl`` gives it one descriptor per job, in arrival order
(code, ``C``, ``A_r``, filler, malformed, weight error), and it takes results from ``rm_decoder`` and
``polar_decoder`` in that order.

Pipeline enable
---------------

One enable, ``pipe_en``, holds every register of the core domain except the boundary slices, the
crossing logic and the reset chain. It is low when the output slice is full and its registered
``tready`` is low, or when the front end is inside a job's sample stream, its registered input valid
is low, and the weight table holds every weight of the current hop. While the table still lacks
weights a missing sample is a bubble and the core runs on, so the weight port is never blocked by a
missing sample. While the core reset is asserted ``pipe_en`` is high. ``pipe_en`` is a register,
loaded in each cycle with the value that these conditions take after the edge, so that its broadcast
to the clock gates starts at a flop.

``pipe_en`` enables the clock gates of the core units, macros included. Each of the nine macros has
a gate of its own beside the eight unit gates, so that the layout can place it at the macro and tap
its clock from the tree at the arrival that suits the macro. A macro whose clock edge is held keeps
its read data, so a stall never loses a read in flight.

A source on the antenna stream must not make the samples of a job wait for a decoded output of an
earlier job: inside a sample stream the missing sample holds the whole core.

Throughput
----------

The polar decoder must finish the N = 1,024, A = 500 job (one block, K = 511, CRC-11) within 4,600
cycles of ``clk`` from its start on a full channel buffer to the acceptance of the job's status word
with ``m_axis_dec_tready`` held high, and the RM decoder any RM job within 64 cycles counted the same
way. The block counts both itself in the DECODE_CYCLES register, from the cycle in which a decoder
takes its block to the acceptance of the next ``tlast`` beat, and the testbench reads the register
after each timed job. The testbench also counts from the acceptance of the job's last antenna beat,
which includes the front end's tail (for format 3 the last symbol's inverse DFT), and checks that the
register never exceeds that count.

=========== ====================================== ======
Figure      Testbench line                         Limit
=========== ====================================== ======
polar job   ``FIGURE polar1024_cycles N``          4,600
RM job      ``FIGURE rm_cycles N``                 64
polar job   ``FIGURE polar1024_port_cycles N``     none
RM job      ``FIGURE rm_port_cycles N``            none
=========== ====================================== ======

The testbench's throughput job is format 3 with 16 PRBs and 2 data symbols (E = 768, shortening),
which gives N = 1,024 at A = 500. The schedule and its cycle budget are in ``doc/schedule.rst``.

Clocks, resets and crossings
----------------------------

``core_clk`` runs at 1.111 ns in ``func`` and 10 ns in ``shift``. ``apb_clk`` runs at 10 ns in both
modes and is asynchronous to the core. Setup uncertainty is 35 ps and hold uncertainty 8 ps for both
clocks in both modes, with 5% OCV derates on cells and nets (10% on the macros, which have a typical
view only).

Each domain has a ``reset_sync`` (asynchronous assertion, release after two edges, bypassed by
``test_mode``) followed by ordinary flops, so assertion reaches the logic as a timed synchronous
signal and never in the middle of a cycle. In the core the second flop resets the registers. The
three port gates and the flop that forces ``pipe_en`` are first stages of their own, so the ports
close, and ``pipe_en`` is forced high, one edge before the registers see the reset. In the APB domain
the second flop resets the registers. Every functional register has a synchronous reset or none, because
ASAP7's scan flops have no asynchronous reset.

Settings cross from APB to core, and counters from core to APB, by a four-phase request and
acknowledge handshake through ``sync_2ff`` wrappers. The data bus of a transfer is held stable while
the request is high and is sampled only once the synchronized request arrives. The crossing logic is
outside ``pipe_en``, so output back-pressure never blocks a settings transfer. The core acknowledges
at once into a shadow register, and ``front_ctrl`` copies the shadow between jobs. The core signals
that it lacks settings with a level (``settings_valid`` low) that the APB side samples, so a core
reset shorter than an APB cycle still gets its settings sent again. Each crossing path carries
``set_max_delay -ignore_clock_latency`` of one core period with ``set_false_path -hold``.

Test
----

Full scan with ASAP7 ``SDFH`` flops, whose ``QN`` output inverts each chain. Sixteen chains: chains 0
to 14 on ``clk`` and chain 15 on ``apb_pclk``, each under 1,400 flops (``make synth`` gives 18,975
flops in all), stitched by placement, and none ends on
a synchronizer's first stage. Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the ``clock_gate``
wrapper with ``SE`` on ``scan_en``. Shift runs at 100 MHz on ``clk`` and ``apb_pclk``. ``test_mode``
bypasses the reset synchronizers. The scan ports exist in the RTL, with ``scan_out`` tied low until the
chains are stitched.

Size
----

The block holds 160,083 cells, 18,985 of them flops, and 30,870.2 um2 after synthesis, macros
included. The planned size is
110,000 cells, and sign-off accepts up to 1.5 times that, 165,000. The netlist is 1.46 times the plan
and 4,917 cells (3.0%) under the bound. These figures are Yosys's report from ``make synth`` (ORFS
synthesis with ABC's speed script at the slow corner, ``build/flow/reports/synth_stat.txt``) on
commit acbba29, before scan swap and repair. The netlist at RTL freeze (commit 4506cab) held 161,271
cells and 30,982.5 um2, and its measured area sizes the outline below.

Units
~~~~~

We synthesize each unit alone with ``scripts/unit_synth.sh MODULE`` at the slow corner, on LVT cells
with a 1,111 ps target. The cell and flop counts are Yosys's, before any buffering. The slack is the
worst register-to-register slack with ideal clock and wires after OpenROAD's gain buffering, with the
unit's ports taken as register boundaries. A macro counts as one cell of the unit that owns it.
``axis_slice`` is run at each width that the top gives it (``scripts/unit_synth.sh axis_slice
build/unit/axis_slice_66 WIDTH=66``). The rows come from the RTL of commit 4506cab, the ``front_ctrl`` row
from commit 63a15d3 and the ``combiner`` row from commit ecee703. ``apb_regs`` was not run again after its write guard changed in commit acbba29.

================================== ========= ======= ======= ==================
Unit                               Instances Cells   Flops   Worst slack (ps)
================================== ========= ======= ======= ==================
``front_ctrl``                     1         2,385   286     +136
``combiner``                       1         10,582  2,328   +161
``deprecoder``                     1         24,544  3,738   +101
``demapper``                       1         2,147   340     +157
``rate_recovery`` (2 macros)       1         10,621  1,470   +489
``rm_decoder``                     1         13,732  2,406   +395
``polar_decoder`` (6 macros)       1         81,748  7,530   +131
``crc_out`` (1 macro)              1         2,560   521     +461
``apb_regs``                       1         718     197     +814
``core_crossing``                  1         1,312   312     +268
``axis_slice``, ``WIDTH`` = 66     1         609     135     +848
``axis_slice``, ``WIDTH`` = 81     1         744     165     +840
``axis_slice``, ``WIDTH`` = 33     1         312     69      +852
``reset_sync``                     2         12      4       +1,020
``clock_gate``                     8         8       0
**sum**                                      152,034 19,501
================================== ========= ======= ======= ==================

The ``rate_recovery`` row includes ``channel_address``, and the ``sync_2ff`` wrappers are inside
``apb_regs`` and ``core_crossing``. The top's own logic (ten flops of the reset chains and the RM
start event, and the ``pipe_en`` gates) is not run alone. ``apb_regs`` runs on ``apb_pclk`` at 10 ns,
so its slack at the core period is only a bound.

Before commit 63a15d3 the worst path of ``front_ctrl`` missed the period by 328 ps at ideal wires
(2,341 cells, 276 flops). It started on the parity-check leaf position ``pc0`` of the job register,
selected that leaf's frozen flag, and ended on the information-leaf count ``info_count`` through the
flag word's popcount and the count's adders. The popcount and the parity-check count are now
registered ahead of the sum, one cycle later, and the unit keeps +136 ps. Every unit keeps at least
75 ps. Only ``rate_recovery``, ``rm_decoder``, ``crc_out``, ``apb_regs`` and the slices keep the
margin of about +380 ps that the unit notes set aside for placement.

The whole design has 8,267 more cells (5.4%) than the sum of its units, and 184 fewer flops although
its count also holds the top's ten. The unit counts hold no buffers, while ABC's speed script in
``make synth`` ends by buffering and resizing the mapped netlist, so the whole count carries 14,197
buffers. For scale, the unit runs' gain buffering adds 16,998 buffers to the sum. Two differences
work the other way. The flow's synthesis puts a clock gate on every group of eight or more register
bits with one enable (``flow/synth.tcl``), 348 of them besides the eight unit gates, which saves a
multiplexer a bit. Flat synthesis also merges equal logic and registers across unit boundaries and
removes logic whose outputs the top does not use, and only these steps can remove flops.

Macros
~~~~~~

====================== ========= ================== ============ ============
Macro                  Instances LEF size (um)      Area (um2)   Total (um2)
====================== ========= ================== ============ ============
``fakeram7_64x256``    6         33.250 x 46.800    1,556.1      9,336.6
``fakeregfile_128x64`` 2         8.360 x 33.600     280.9        561.8
``fakeram_256x128``    1         16.720 x 84.000    1,404.5      1,404.5
**total**              9                                         11,302.9
====================== ========= ================== ============ ============

The two channel buffers and the four LLR memories are the ``fakeram7_64x256``, the partial sums sit
in the ``fakeregfile_128x64`` and the survivor history in the ``fakeram_256x128``. The macros'
Liberty areas (1,517.4, 275.2 and 1,375.9 um2) are smaller than their LEF outlines, and Yosys counts
the Liberty figure.

Area and outline
~~~~~~~~~~~~~~~~

Yosys's 30,982.5 um2 takes the macros at 11,030.8 um2 of Liberty area, so the standard cells are
19,951.7 um2. The floorplan step (``flow/floorplan.tcl`` on ``1_synth.odb``) adds up the LEF
outlines of every instance and gets 31,254.6 um2. The difference of 272.1 um2 is exactly the macros'
LEF outlines over their Liberty areas (6 x 38.7 + 2 x 5.7 + 28.5 um2). At RTL freeze this figure was
written to ``frozen_area_um2`` in ``flow/settings.tcl``, and the outline no longer follows the netlist.

The outline is a 3:2 box of width ``W`` and height ``H`` with its top-right quarter, ``W/2`` by
``H/2``, removed as the notch for the estimator's memory. The core sits ``m`` = 2.16 um inside every
edge of the L, the notch edges included, so the core of the L is
``(W - 2m)(H/2 - 2m) + (W/2 - 2m)(H/2)``. It must hold the frozen area at 52% utilization:

* The core needed is 31,254.6 / 0.52 = 60,105.0 um2.
* Three quarters of a 3:2 box is ``W^2 / 2``, so ``W`` starts at ``sqrt(2 x 60,105.0)`` = 346.7 um,
  rounded up to two sites (0.108 um).
* ``H`` is ``W / 1.5`` rounded up to four rows (1.08 um), so the inner corner sits on the site and row
  grid. ``W`` grows by two sites until the core of the L holds 60,105.0 um2.

================================ ======================================================
Figure                           Value
================================ ======================================================
bounding box ``W`` x ``H``       353.160 x 236.520 um
notch                            176.580 x 118.260 um
die of the L                     62,647.1 um2
core of the L                    348.840 x 113.940 + 172.260 x 118.260 = 60,118.3 um2
utilization at freeze            31,254.6 / 60,118.3 = 51.99%
================================ ======================================================

The box is 1.493:1 rather than 3:2. ``W / 1.5`` is 235.440 um, 218 groups of four rows, but the
script reaches ``W`` as a sum of two-site steps, whose floating-point quotient lies just above 218, so
``H`` rounds up to 219 groups.

The RTL changes after the freeze add cells, so the netlist now fills more of this core than 52%. The
outline does not grow with them. The sixteenth pass's netlist measures 32,271.4 um2 at the floorplan
step, 53.68% of the core of the L, before scan, repair and the clock tree.
The macro coordinates and pins that follow from this outline are in the floorplan document.

Processing elements
~~~~~~~~~~~~~~~~~~~

``POLAR_PE`` is 8, the planned value. The testbench (``+test=workload``) measures ``polar1024_cycles``
of 4,090 against the limit of 4,600 (run ``rtl-timing-merge``), and ``rm_cycles`` of 45 against 64.
``model/schedule.py`` counts 4,413 cycles with four units per path, 4% under the limit, but the RTL
with eight units takes 335 cycles more than the model's 3,755 (``doc/schedule.rst``). At four units
the same gap gives about 4,748 cycles, which misses the limit, so the polar decoder keeps eight units
and its 81,748 cells.
