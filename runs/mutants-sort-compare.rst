Mutants of the list sort and the survivors left
===============================================

The function check on commit ``4506cab`` caught 24 of the 30 mutants in the whole draw, below the
bar of 26, and 19 of 20 in control logic. The bench runs took 62 s together.

::

    OPEN  mutants      1 of 2 items passed, 1207 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            note: survivor 15 (all): rtl/polar/polar_sort.sv:16: 'x[i] ^ y[i]' stuck at 0 in
            '!(x[i] ^ y[i])', in the logic of u_polar_decoder.u_sort.beats

Mutant 15 sits in one of the 120 comparators of the sort, the one between candidate 2 (slot 1
deciding 0) and candidate 7 (slot 3 deciding 1), and it treats bit 9 of the two metrics as equal.
The compare then goes wrong only when the upper bits agree, candidate 2 has bit 9 clear and
candidate 7 has it set, and the lower bits of candidate 2 are larger. So the metrics must lie less
than 512 apart on either side of a multiple of 1,024 plus 512. Low-SNR jobs in ``polar_list`` reach
this often, but the wrong rank usually falls on a path that loses anyway. We ran the reference
model with the sort replaced by the RTL's pairwise ranks, with and without the mutant, over random
jobs. Of 60 format 3 jobs with A = 200, 4 PRBs and 6 symbols at -7 dB, 23 gave other output
words. The first such job drawn after the folder's existing jobs was added to
``polar_list``. On the mutant's own build its status word reads metric 465 against the model's 456,
and the payload words differ.

The function run repeated five folders that other runs already check bit for bit: ``polar_f2``,
``prbs``, ``rm`` and ``low_snr`` in the stall, APB and reset runs, and ``segmented`` in ``review``.
They were taken out of it. The nine mutants that ``function`` had caught first were run again on the
shorter set and all fail it.

The other five survivors cannot be reached at the ports. Three are equivalent in use (a twiddle
quadrant bound and a ROM address bit that no allowed size reaches, a reset that the stage ahead
already covers), and two change only latency. The reasons are in the bench notes.

=============================== ================ ================
Figure                          ``4506cab``      ``9b9b89d``
=============================== ================ ================
mutants, whole draw             24 of 30 (80%)   25 of 30 (83%)
mutants, control draw           19 of 20 (95%)   19 of 20 (95%)
coverage, lines                 99.875%          99.875%
coverage, branches              99.059%          99.059%
bench runs, time together       62 s             48 s
simulated time, ``function``    569 us           361 us
=============================== ================ ================

A repeat on ``13db0e9``, which changes only documents, gave the same mutant and coverage figures,
and its runs took 58 s for the same simulated time on a busier machine.

Both columns come from ``make function``, that is ``signoff run signoff/pucch_decoder.toml --only
lock,design,bench,coverage,mutants -j 8 --out build/signoff-function``. The whole draw still misses
its bar by one mutant, and the bench is still above its limit of 40 s. Gate-level simulation was not
run.
