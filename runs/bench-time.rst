Bench run time
==============

The ten bench runs took 55 s together on commit ``8810aef``, against the 40 s that the
specification allows for all runs together.

::

    PASS  bench        14 of 14 items passed, 85 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow

Cause
-----

The figure is the processor time that Verilator reports at the end of each run. The sign-off command
builds the bench at ``-O1`` on one thread, and the bench configuration in ``design.json`` has no key
for the optimisation level or for threads, so nothing in the project changes the cost of a
simulated cycle. Compilation is not counted.

A profile of ``workload`` puts 97% of the time in the design's own evaluation and about 3% in the
bench's processes, its scoreboard and the loading of the case folders. A run that only waits on an
idle decoder simulates 20.7 us per second, the same as a busy one, because ``pipe_en`` keeps every
unit clock running unless the output is blocked or a sample is missing. A core cycle therefore costs
about 55 us of processor time, busy or idle, and the time of a run follows from its core cycles.

We counted where the cycles of ``8810aef`` go with a copy of the bench that also reads the busy
flags of the polar decoder, the inverse DFT and the combiner. That copy reaches inside ``dut`` and
was not kept.

=================== ========== ================= ==========================================
Run                 Cycles     Inverse DFT busy  Remark
=================== ========== ================= ==========================================
``function``        325,000    266,000           limited by format 3 front-end work
``review``          198,000    169,000           eight N = 1,024 stream jobs ahead
``workload``        135,000    89,000            the stream, then the timed jobs
``reset_sweep``     112,000    11,000            68,000 cycles with every unit idle
``stall`` seed 2    65,000     44,000
``stall`` seed 1    48,000     29,000
``apb``             41,000     14,000            all 58 jobs of three folders counted
others              31,000     2,000
=================== ========== ================= ==========================================

Format 3 jobs with 16 PRBs and up to 12 symbols keep the inverse DFT busy for 20,000 to 27,000
cycles each, which is where most of ``function`` and ``review`` goes. The sweep's idle cycles are
APB accesses, resets and settings transfers at the APB clock.

Fix
---

Jobs that another run already checks bit for bit were taken out, and the waits of the sweep were
shortened:

* ``reset_sweep`` checks each reset with the shortest job at other settings, a format 2 RM job
  (``rm`` job 2) instead of a format 3 one, so the inverse DFT drops out of half the checks.
* ``apb`` counts only the ``low_snr`` jobs, which include CRC failures, and no longer resends
  ``polar_f2`` and ``rm``, which ``stall`` seed 2 checks bit for bit.
* ``function`` leaves out ``malformed``, which ``stall`` seed 1 checks bit for bit, and groups its
  folders by settings. Both ``stall`` runs now read JOBS, CRC_FAILS and ERRORS at the end, so the
  counters are still checked with malformed jobs and weight count errors.
* ``review`` sends weights first for three plain jobs and the shortest hopping job of each format
  and code, 7 jobs instead of 10. The three hopping jobs that it dropped are checked bit for bit by
  ``function`` (``polar_f3`` jobs 10 and 12) and by ``stall`` seed 2 (``polar_f2`` job 19).
* ``review`` puts the N = 1,024 stream job only ahead of a two-block job whose predecessor is
  shorter. ``segmented`` jobs 2 to 5 are N = 1,024 jobs themselves, so each two-block job still
  stands right behind an N = 1,024 job, with five stream jobs instead of eight.

The same copy of the bench showed that the buffer switch of a two-block job meets a buffer still
held for the job ahead only for ``segmented`` jobs 6 and 7, before and after the change. The long
two-block jobs fill their first block after the decoder has taken the job ahead.

Results
-------

=================== ============= ============= =========== ===========
Run                 Simulated,    Simulated,    Time,       Time,
                    ``8810aef``   ``6738118``   ``8810aef`` ``6738118``
=================== ============= ============= =========== ===========
``workload``        151 us        151 us        9.3 s       9.0 s
``stall`` seed 1    53 us         53 us         2.7 s       2.9 s
``stall`` seed 2    72 us         72 us         4.1 s       4.2 s
``function``        361 us        352 us        19.5 s      18.0 s
``apb``             45 us         18 us         2.8 s       1.2 s
``review``          220 us        167 us        12.0 s      10.8 s
``reset_core``      4 us          4 us          0.3 s       0.3 s
``reset_apb``       3 us          3 us          0.2 s       0.2 s
``reset_both``      28 us         28 us         1.8 s       1.8 s
``reset_sweep``     125 us        114 us        8.9 s       5.9 s
Total               1,062 us      962 us        62 s        54 s
=================== ============= ============= =========== ===========

Both time columns come from ``signoff run signoff/pucch_decoder.toml --only bench -j 6``, run one
after the other on the same loaded machine: ``bench-final2`` on ``6738118`` and then ``bench-base3``
on a copy of ``8810aef``. The total moves by about 10% with the machine's load, while the simulated
time does not. Other runs of the same commits gave 55 s (``bench-base``, quieter machine) and 67 s
(``bench-base2``) for ``8810aef``, and 53 s (``bench-final``) and 54 s (the bench check of
``signoff-cov``) for ``6738118``.

The workload still prints ``FIGURE polar1024_cycles 4087`` and ``FIGURE rm_cycles 45``. Coverage is
unchanged at 99.876% of lines and 99.061% of branches (``signoff-cov``, ``signoff run
signoff/pucch_decoder.toml --only lock,design,bench,coverage -j 6`` on ``6738118``), and the mutants
catch 25 of 30 in the whole draw and 19 of 20 in the control draw, with the same six survivors
(``signoff-mut-a``, ``--only mutants -j 6`` on ``6738118``, 23 minutes).

What is left
------------

The bench is still above 40 s. Of the 865,000 core cycles left, the inverse DFT is busy in
563,000, about 31 s at 55 us a cycle. They belong to format 3 jobs of folders that only one run
checks in full (``polar_f3``, ``full_scale``, ``idft``, ``polar_list``, ``segmented`` and the stream of
``workload``), to the five N = 1,024 jobs that ``review`` needs ahead of two-block jobs, and to the
stall runs. The sweep's 103,000 cycles, 69,000 of them with every unit idle, are set by the APB
clock and by 256 resets that each need a settings read-back and a decoded job. None of this can go
without dropping a case or a check, or without a cheaper cycle, which only the RTL or the sign-off
command's build options could give. Gate-level simulation was not run.
