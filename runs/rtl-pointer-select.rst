Pointer-table select split
==========================

The ninth pass placed at -200.8 ps on 96 endpoints, every one of them an LLR crossbar select copy
in ``u_pointers`` (``runs/flow-pass9.rst``). The eighth pass had closed the same path at placement,
so it is a weakness of the RTL that placement covers only on some runs. On the ninth pass's
placement (slow corner, ideal clocks, placement parasitics) the path reads::

    Startpoint: u_polar_decoder.op_stage[0]$_SDFF_PP0_
    Endpoint: u_polar_decoder.u_pointers.llr_select[23]$_DFF_P_
      331.4 ^ _206022_/Y (OA222x2_ASAP7_75t_SL)          issue and last-group decision
      597.4 v wire1097/Y (BUFx16f_ASAP7_75t_SL)          four wire buffers to the tables
      903.4 ^ _207630_/Y (AND2x4_ASAP7_75t_SL)           llr_own
     1108.4 v _272008_/Y (AO21x2_ASAP7_75t_SL)           own compare, table, stage and read muxes
     1241.5 v u_polar_decoder.u_pointers.llr_select[23]$_DFF_P_/D
     -200.8   slack (VIOLATED)

Cause and fix
-------------

The selects were registered from the next table state, and the ownership update of an operation
that starts in the same cycle (``llr_own``, ``llr_own_stage``) is the last signal the sequencer
decides. It went through the 48 table entries, the stage multiplexer of each of the four candidate
reads and the read choice into 96 flops, which placement spreads over the lanes.

The table now has a next state without the update (``llr_base``), and the update is applied on top
of it only for the table itself. The crossbar selects are registered in two parts: the entry of
``llr_base`` at the read's stage (96 flops, no late input), and per copy one flag that says the read's
stage is the one taken over in this cycle (4 flops). The select is the slot's own number where the
flag is set and the registered entry otherwise, one AND-OR level after the registers. The
crossbar's path from the select registers had +98 ps on the same placement.

The partial-sum crossbar select had the same structure, with the partial-sum ownership update
(``psum_own``) coming from the same sequencer decision. It had +6.1 ps on the ninth pass's placement
after repair, and the tenth pass's repair started from it at -481 ps (``runs/flow-pass10.rst``).
It is split the same way, into 24 flops of ``psum_base`` and one flag (commit 6013635).

The change is a restructuring of ``polar_pointers`` alone. ``tests/equiv/run.sh`` proves the module
sequentially equivalent to that of commit c25210b with Yosys (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``). The proof treats the gold model's reads of a table past stage 9 as free, which the
sequencer never issues. With one of the four LLR flags forced low, the same script fails on 96
unproven points, and with the partial-sum flag forced low on 24.

Checks on this RTL
------------------

================================================ ==========================================
Check                                            Result
================================================ ==========================================
polar unit benches (cases, random, stalls)       pass; the self-test fails on a corrupt vector file as it must
``signoff run --only bench``                     14 of 14, ``polar1024_cycles`` 4,090, ``rm_cycles`` 45
synthesis (``-nofsm``)                           169,397 cells, 31,959.7 um2, 19,932 flops
================================================ ==========================================
