Settings after a core reset
===========================

We added two reset cases to the bench and ran them on the RTL of commit ``c4edb41``. In both the
first job after a core reset was offered as soon as ``rst_n`` rose, and in both it was decoded with
settings older than the APB side's::

  BENCH FAIL decoded stream, cycle 3803: job 15 beat 0: got 00000000 last 0, expected 00000564 last 0 (polar_f2 job 8 ...)
  BENCH FAIL decoded stream, cycle 3804: job 15 beat 1: got 00110000 last 1, expected 0011000d last 1 (polar_f2 job 8 ...)
  BENCH FAIL reset_core: 2 errors
  BENCH FAIL decoded stream, cycle 25247: job 24 beat 1: got 0011003e last 1, expected 0011000d last 1 (polar_f2 job 8 ...)
  BENCH FAIL reset_both: 1 errors

In ``reset_core`` the core reset falls 0.4 ns after the second of two back-to-back writes to
LLR_SHIFT and lasts 9.7 ns. The job ran with the first value (``llr_shift`` 24, ``pre_shift`` 22)
instead of the second. In ``reset_both`` the APB reset falls 15.5 ns into a core reset that ends
21 ns later. The job ran with the value from before the resets (4 and 5) instead of the reset values.

Cause
-----

The first write's transfer was still in flight when ``rst_n`` fell. ``apb_regs`` lowers ``set_req``
only once it sees ``set_ack``, and the core reset had cleared ``set_ack`` and raised
``settings_needed``. In the first cycles after the reset, ``settings_capture`` (``set_req_sync &&
!set_ack``) took the old ``set_data``, set ``settings_valid`` and cleared ``settings_needed``, so
``front_ctrl`` took the header. The second value was pending in ``apb_regs`` and was sent only
after the old handshake had ended.

With both resets, the APB side saw ``settings_needed`` before its own reset reached its logic and
started a resend of its old value. That request was still high when the core reset ended, and the
core captured it in the same way.

Fix
---

``core_crossing`` now keeps ``set_req_seen_low``, which the core reset clears and which is set once
``set_req_sync`` is low. Only a request that rises after that is captured. A request seen high in
the first cycle after the reset is acknowledged without a capture, ``settings_needed`` stays high,
and ``apb_regs`` sends its current value, a pending write or the APB reset's value, once that
handshake has ended. ``apb_regs`` is unchanged.

The equivalence proof of ``core_crossing`` against ``27dd9f0`` fails on one point with the new
flag, since the module now differs after a reset. The proof ties the flag high in the new module and
then passes on all 330 points. The four-state reset check passes.

A copy of the bench (not kept) swept the timing further on the fixed RTL. It placed the core reset
of ``reset_core`` at 122 offsets from 0 to 45 ns after the second write, with lengths of 9, 12.3
and 20 ns, and put both resets in 400 other orders, phases and lengths, at seven APB clock phases.
Every job decoded with the last value written, or with the reset values after an APB reset, and no
handshake hung. The only failures were port rules in cases whose ``rst_n`` changed in the same
picosecond as a clock edge, and these appeared on both RTLs. On ``c4edb41`` the sweep also gave
78 to 86 failed checks at each of the three phases that we ran. The two kept cases never put a
reset edge on a clock edge at their seeds.

Results
-------

The sign-off bench check (``--only bench -j 3``) was run on a copy of ``c4edb41`` and twice on the
fixed RTL, one after the other at a load average of about 5. Simulated times are the product of the
wall time and the speed that Verilator reports.

=================== ============= ============= ============= ============= =============
Run                 ``c4edb41``   ``c4edb41``   fixed         fixed         fixed
                    simulated     time          simulated     time, first   time, second
=================== ============= ============= ============= ============= =============
``reset_core``      3.9 us        0.22 s        4.4 to 4.6 us 0.23 s        0.21 s
``reset_both``      27.7 us       1.02 s        28.2 us       1.20 s        1.17 s
``reset_sweep``     114.3 us      3.38 s        115.8 us      2.85 s        4.81 s
All ten runs        999 us        36.5 s        1,002 us      32.2 s        38.4 s
=================== ============= ============= ============= ============= =============

On ``c4edb41`` the two new cases fail as shown above, and every run passes on the fixed RTL. The
sweep grows by 1.5 us because a reset that ends while a request is high now costs one more handshake
at the APB clock. The totals move by about 15% between runs of the same RTL, against 0.3% more
simulated time.

Gate-level simulation, coverage, mutants and the crossing check were not run on the fixed RTL.
