Whole sign-off run on the routed fifth pass
===========================================

The fifth pass's routed database (RTL of d99bffa, 19,347 detailed-routing violations after four
rounds, ``runs/flow-pass5.rst``) was judged by the whole ``signoff run signoff/pucch_decoder.toml``
with ``-j 2``, from a checkout of commit b6a014f, the commit that routed it. It ran beside the seventh
pass's flow stages. The sign-off process alone held up to 26 GB.

Results
-------

Each line is the command's own, with its time from the start of the run:

=============== ======= ================================================================ ========
Check           Result  Figure                                                           Time
=============== ======= ================================================================ ========
size            PASS    2 of 2                                                           95 s
structure       PASS    7 of 7; one listed constant output, 22 listed unread inputs      113 s
design          PASS    14 of 14                                                         132 s
grid            PASS    7 of 7                                                           2,337 s
lvs             OPEN    935 shorts between nets, VDD to VSS among them                   2,997 s
crossings       PASS    7 of 7                                                           3,434 s
placement       PASS    4 of 4                                                           3,546 s
bench           PASS    14 of 14; the runs took 51 s                                     4,596 s
coverage        PASS    3 of 3                                                           4,679 s
equiv           FAIL    10 of 2,021 memory inputs differ: the ten memory clock pins      6,692 s
macros          PASS    15 of 15                                                         7,955 s
gatesim         PASS    20 of 20, on the synthesized and the final netlist               9,512 s
electrical      OPEN    1 of 13: slew and capacitance in both modes at every corner      11,355 s
parasitics      PASS    3 of 3                                                           11,362 s
slack           OPEN    33 of 45                                                         11,370 s
corners         PASS    11 of 11                                                         11,372 s
rtl             OPEN    3 of 6: outputs, registers and memory inputs                     13,441 s
power           PASS    4 of 4                                                           14,114 s
exceptions      PASS    3 of 3                                                           15,552 s
constrained     PASS    19 of 19                                                         15,553 s
clocks          OPEN    13 of 16: port skew at SS, clock slew at TT                      15,553 s
sdc             PASS    21 of 21                                                         15,554 s
ir              FAIL    VSS drop 2.89% (20.3 mV) at ``u_psum_mem1``, against 2%; VDD     16,689 s
                        passes
=============== ======= ================================================================ ========

``frozen``, ``lock`` and ``rebuilt`` had nothing to judge (the configuration freezes nothing, the
checkout in the cache folder had no locked copy beside it to compare, and no view is rebuilt), and ``antenna`` is N/A, because the kit has no antenna rules. OPEN
marks a check whose failures all stand on the pending list; ``equiv`` and ``ir`` had no pending row
when the run started, and have one now.

Timing, per mode and corner
---------------------------

The slack check reads both modes at SS, TT and FF on the command's own extraction:

=============== ================== ================== ==========================================
Mode, corner    Setup WNS          Hold WNS           Worst path or endpoint
=============== ================== ================== ==========================================
func SS         -1,038.5 ps        -107.8 ps          setup: ``pipe_force`` to a polar gate clone's
                (6,199 endpoints)  (84 endpoints)     enable; hold: a lane register's QN to the
                                                      next register's SI
func TT         -826.3 ps          -112.6 ps          setup: ``u_llr_mem3`` read data to a lane
                (1,233)            (244)              operand register
func FF         -740.8 ps          -111.7 ps          as at TT
                (608)              (455)
shift SS        met                -107.8 ps          hold as in func; removal of ``rst_n`` at
                                                      ``u_core_reset_sync``: -44.9 ps
shift TT        met                -112.6 ps          removal -29.1 ps
shift FF        met                -111.7 ps          removal -23.4 ps
=============== ================== ================== ==========================================

The fifth pass carries the RTL before the pipeline enable pair of the sixth pass, so its worst setup
path is the merged ``pipe_force`` flop that that change removed (``runs/flow-pass6.rst``). Its
database has no setup repair after placement and no hold repair after global routing, and its nets
share the routing violations: 9,369 pins break the slew limit at SS (up to 8.9 ns, on nets that the
violations leave open) and 57 the capacitance limit (up to 88 fF, on lane and pointer-table
register outputs). The memories have a typical view only, so every path through them is an estimate.

Findings for the flow
---------------------

* ``equiv``: the ten memory clock pins differ from the synthesized netlist, because they hang on
  leaves below clones of their units' clock gates, and the command lists the seven clones that drive
  them as registers with no partner (``runs/flow-pass7.rst``).
* ``rtl``: 4,864 registers of the RTL and 4,344 of the final netlist have no partner. The netlist's
  unpaired registers carry names that synthesis made up (``_308151_`` and so on), so the proof cannot
  pair them, and the next states of 11,839 of 15,679 registers, 728 of 2,021 memory inputs and two
  outputs (``s_axis_ant_tready``, ``wgt_ready``) are left unproved or different. Synthesis has to keep
  its registers' names, as the command's notes advise.
* ``clocks``: 4 of 475 port registers sit up to 77 ps from their interface's mean at SS (limit
  55.6 ps), and 21 clock pins see up to 223 ps of slew at TT (limit 60 ps).
* ``slack``, shift mode: the removal check of ``rst_n`` at the reset synchronizer misses by 45 ps at
  SS.
* The two worst capacitance misses, 88 fF on ``u_pointers.psum_table[83]`` and 85 fF on
  ``g_lane[6].u_lane.operand_a[3][5]``, are register outputs that also drive the SI pin of a
  register 271 and 204 um away, in the database read back after the run. The seventh pass buffers
  such scan hops (``runs/flow-pass7.rst``). The other 55 were not traced.

Not ended
---------

The run was stopped 5 h 20 min after its start, before landing, so it has no verdict line. At that
point the DRC check had started 139 windows of the GDS with one KLayout job each, the mutant check
had started 46 runs, and the routing check was still reading the layout. ``drc``, ``routing``,
``mutants``, ``activity`` and the checks after them gave no result. The DRC check had not ended on
the second pass's violations either, after two and a half hours (``runs/flow-pass5.rst``).
