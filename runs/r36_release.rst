..
   ============================================================================
   r36_release.rst: release 2.1.2, make signoff at c86e047
   ============================================================================

=================================================================
r36: release 2.1.2, make signoff from a clean checkout at c86e047
=================================================================

``make signoff`` was run once in a fresh clone of c86e047 beside the lock,
with an empty build folder and ``--record``. It took 82 min 30 s, beside a
CI run of the same commit, and ended with exit status 0. Its six routed DEF
and GDS files equal those of the working build from which c86e047 was
judged, and the prefetcher's equal r33's and r35's.

Verdicts
========

Every level gave SIGNOFF PASS, as listed below, with setup and hold the
worst over both modes and all corners.

==================  ============  =========  ========  =========  ======  ========
Level               Verdict       Setup      Hold      Power      Goal    IR drop
==================  ============  =========  ========  =========  ======  ========
pwe_slice_1200      SIGNOFF PASS  +8.8 ps    +5.8 ps   38.9 mW    44 mW   0.65%
pwe_prefetch_1200   SIGNOFF PASS  +2.5 ps    +1.0 ps   69.8 mW    74 mW   0.62%
pwe_top_1200        SIGNOFF PASS  +43.2 ps   +2.5 ps   227.8 mW   245 mW  1.28%
pwe_slice           SIGNOFF PASS  +10.6 ps   +5.8 ps   32.6 mW    37 mW   0.54%
pwe_prefetch        SIGNOFF PASS  +6.6 ps    +1.0 ps   58.6 mW    62 mW   0.52%
pwe_top             SIGNOFF PASS  +210.2 ps  +2.5 ps   191.2 mW   205 mW  1.08%
==================  ============  =========  ========  =========  ======  ========

At ``pwe_top_1200`` the mutant draw of this RTL was caught whole by the
locked testbench alone:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1436 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

Own checks
==========

Every own check passed at both periods. The budgets check met all 28
groups at both grades:

.. code-block:: text

   budgets 1000: 28 port budgets at 1000 ps and 3 drops, every one met
   budgets 1200: 28 port budgets at 833 ps and 3 drops, every one met

=============================================  =========  =========  =========
Flat figure at 833 ps, budget                  r33        r35        r36
=============================================  =========  =========  =========
Prefetcher return lane 0, 140 ps               143.2 ps   123.0 ps   123.0 ps
Slice ready and valid outputs, 515 ps          497.2 ps   522.9 ps   500.2 ps
Slice load data outputs, 525 ps                508.3 ps   533.2 ps   507.1 ps
Slice ``rst_n``, 100 ps                        97.0 ps    126.7 ps   98.1 ps
Prefetcher control inputs, 180 ps              173.0 ps   187.2 ps   164.7 ps
Prefetcher scan inputs, 305 ps                 293.9 ps   308.7 ps   299.5 ps
=============================================  =========  =========  =========

The least margins are 1.9 ps at 833 ps (the slices' ``rst_n``) and 17.0 ps
at 1000 ps (prefetcher return lane 0). Flat timing gave setup +23.8 ps at SS
and hold +1.1 ps at FF (833 ps), and +190.8 ps setup at 1000 ps. The flat
insertion was 468.3 to 517.8 ps at SS (skew 49.5 ps) and 304.6 to 360.7 ps
at FF (skew 56.1 ps). The SLVT share is 13.62% of the engine's cells (24.29%
at the top, which the threshold swaps and the output buffers raised from
19.78%), the routed utilization 52.66% (slice) and 54.60% (prefetcher), and
the reset bench passed its 8 runs. ``make equiv-release20`` proved all three
levels equal to release 2.0 with release 2.1.2's patch applied.

Release runs and hand-off
=========================

``signoff run LEVEL --release`` was then run at all six levels on this
build, from the same clone beside the lock, with its record and with ``-D
layouts`` naming the build, each into a folder of its own: the four
partition levels side by side with three threads each, then both tops with
four. All six passed, with the lock, the record and the power goals
compared:

.. code-block:: text

   SIGNOFF PASS pwe_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_prefetch_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_top_1200: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pwe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_prefetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_top: 31 passed; not applicable: frozen, antenna, faults

``make handoff`` in the same clone gathered 72 views in 1 min 37 s, 36 of
both grades and 18 of each, and the written constraints gave the same worst
slack as the level constraints in all 36 pairs:

.. code-block:: text

   handoff: 72 views present, 72 files of release 2.1.2 listed in build/handoff/MANIFEST (18 for 1000 MHz, 18 for 1200 MHz, 36 for both)

``make test`` passed in a clean clone at b3bb5c3 (19 passed, 0 failed).
