Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete
cases through it. Each fault below was shown with a failing case. The table keeps the case, its
severity, the fix that the design carries, and the test or run that covers it. Rows R1 to R12 come
from the first review of the plan; rows S1 to S6 from a second reading of the plan and the
requirements.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Format 3, 1 PRB, A = 12. Every combined value is DFT-spread, so LLRs taken straight from it carry no information and every format 3 job fails CRC.
     - high
     - ``deprecoder``: inverse DFT of 12 x ``mrb`` points per data symbol, between combining and demapping
     - bench ``+test=function`` (every allowed ``mrb``) and ``+test=workload`` (the timed job is format 3)
   * - R2
     - Segmented UCI in format 3, 16 PRBs, A = 500 sent as two jobs: the second block is descrambled from c(0) instead of c(E_r).
     - high
     - One job with C = 2, the Gold sequence runs on, buffers switch after E_r LLRs, filler bit dropped for odd A
     - bench ``+test=function`` and ``+test=review`` (C = 2, odd and even A)
   * - R3
     - List full, a path takes a copy of another: its partial sums still belong to the pruned path.
     - high
     - Partial sums copied lazily with their own per-stage pointers and crossbar
     - model self-tests; bench ``+test=function`` and ``+test=stall`` with polar jobs at low SNR
   * - R4
     - Format 2 with hopping, 16 PRBs: symbol 1 combined with symbol 0's weights.
     - high
     - Weights per PRB per hop, table reloaded at the hop boundary
     - bench ``+test=function`` and ``+test=review``, hopping jobs in formats 2 and 3
   * - R5
     - Core reset while the source stalls inside a sample stream: ``pipe_en`` low, no register sees its synchronous reset.
     - high
     - ``pipe_en`` forced high during the core reset
     - bench ``+test=reset_core``
   * - R6
     - History read, then an input stall: the macro would give unknown data after a disabled edge.
     - high
     - Macro clocks are gated by ``pipe_en``, so a held macro sees no edge and keeps its data
     - bench ``+test=stall`` on the RTL (netlists not yet simulated)
   * - R7
     - Lower arm too short for the partial-sum macros stacked above the LLR row; lane group's middle cut too crowded.
     - high
     - Partial-sum macros side by side on a shared channel, against the east edge halfway up the lower arm, LLR row reaching west past the inner corner, lanes centred on the inner corner
     - ``flow-grt-congestion``, ``flow-pass2`` and ``flow-pass3``: with the partial-sum pair against the notch wall, global routing left 10,442 overflow beside it; against the east edge, 479 (``runs/flow-pass3.rst``); open until none is left
   * - R8
     - One feed point per bump reads 2.7% drop at 1.6 W/mm2.
     - high
     - Bumps as points across their pads, M7 straps, denser mesh over the lower arm
     - grid estimate at the floorplan (``runs/flow-ir-grid.rst``); signoff ir not yet run
   * - R9
     - After a core-only reset the core's LLR shift differs from the APB register; a handshake held by ``pipe_en`` never completes.
     - medium
     - Crossing logic outside ``pipe_en``, immediate acknowledge into a shadow, copy between jobs, resend after either reset
     - bench ``+test=reset_core``, ``+test=apb`` and ``+test=reset_sweep``
   * - R10
     - Channel LLR saturated at -64 gives -128 at the root; min-sum f wraps.
     - medium
     - Symmetric saturation at 31, 63 and 127
     - model self-tests at full scale; bench ``+test=function`` (``full_scale`` set)
   * - R11
     - Traceback over all 1,024 leaves leaves little margin; a 32-bit write into an unmasked word erases the other three.
     - medium
     - History at information leaves only, four entries per write
     - bench ``+test=workload`` (``polar1024_cycles``)
   * - R12
     - A fourth cycle in the survivor loop adds 511 cycles.
     - medium
     - Loop fixed at three cycles with its own budget; rate-0 nodes of 16 leaves. The orders of 92
       of the 120 candidate pairs are settled from registered metrics in the candidate cycle, so the
       select cycle compares only the 28 pairs of sums (``runs/rtl-polar-sort.rst``)
     - bench ``+test=workload``; placed timing of the select paths (open)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The SoC sends samples only after the weights arrive. The weight slice fills, ``pipe_en`` holds the table, and the block hangs.
     - high
     - The missing-sample hold applies only once a registered flag shows the current hop's weights complete; until then a missing sample is a bubble
     - bench ``+test=review``
   * - S2
     - A C = 2 job behind a job still decoding: block 1 finds no frozen flags in the second buffer.
     - high
     - The first buffer stays with the front end until the second is free and holds the copied flags and initial LLRs
     - bench ``+test=review``
   * - S3
     - Core reset in mid-job: leftover weights or header beats are taken as the next job's.
     - high
     - A core reset aborts every job; both sources restart with a new job's first header beat and first weight
     - bench ``+test=reset_core``
   * - S4
     - Format 3, 16 PRBs, 3 data symbols, A = 400: the buffer switch falls inside a symbol whose samples are still in the first buffer.
     - high
     - The first buffer is released only after the spanning symbol's remaining samples are read out and accumulated in the second
     - bench ``+test=review`` and ``+test=stall`` (C = 2, odd and even A)
   * - S5
     - ``rst_n`` falls just before an edge: the synchronizer output reaches registers and ports untimed.
     - medium
     - Synchronizer output passes two more flops; only their output resets, gates ports and forces ``pipe_en``
     - bench ``+test=reset_core`` (checked at the ports only)
   * - S6
     - RM with K below 6: the transform's maximum over all 32 indices can pick an invalid codeword.
     - medium
     - Search only the 2^(K-1) indices whose unused basis columns are zero
     - model against an exhaustive search; bench ``+test=function`` and ``+test=review``
