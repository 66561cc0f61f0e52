Gate-level bench and the APB write guard
========================================

``signoff run signoff/pucch_decoder.toml --only gatesim`` ran every bench run on the synthesized
netlist of commit 4506cab, from three random start states and from all ones. It took 789 s, most of
it in building the netlist model. Every run failed at the first read of LLR_SHIFT::

  BENCH FAIL apb, cycle 250: APB read of 004 gave 00000c12, expected 0000080a

The final netlist part of the check failed as well, because no routed database existed yet.

Cause
-----

``tail_write`` in ``apb_regs`` keeps the tail of the internal APB reset from undoing a write made in
the first cycle after ``apb_presetn`` rises. It had no reset of its own and held itself while the
reset lasted (``tail_write <= rst && (tail_write || write_llr_shift || write_clear)``). A power-up
value of 1 therefore stayed through the whole reset, and LLR_SHIFT and a pending clear kept their
power-up values. The RTL bench starts every flop at 0, so it never saw this.

Fix
---

``tail_write`` now holds itself only once the reset synchronizer has released
(``reset_held`` low), two edges before the internal reset ends. The master makes no access while
``apb_presetn`` is low, so no write is lost.

The four-state reset check now also reads ID, LLR_SHIFT and STATUS after both resets and fails on an
unknown bit or on LLR_SHIFT other than 0x0000080a. It fails on the old RTL and passes on the fixed
one::

  old: unknown apb_prdata 0000XxXx reading 004 at 555.000 ns
       XCHECK FAIL: 1 unknown control outputs or register values on 507 core and 49 APB edges, 3 registers read
  new: XCHECK PASS: control outputs known on 507 core and 49 APB edges, 3 registers read

The counter registers are not judged there. Their copy handshake starts from unknown flops on both
sides, and four-state simulation never resolves that, although any real start state does. The
gate-level bench covers them from its random starts.

The same check on the synthesized netlist of the fixed RTL (commit acbba29, 160,083 cells) passed
all ten bench runs from the three random starts and from all ones, in 714 s::

  ERROR gatesim      10 of 11 items passed, 714 s
          error final/build: files.odb: there is no file build/flow/6_final.odb

The eleventh item, the final netlist, still fails because no routed database exists.
