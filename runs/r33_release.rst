..
   ============================================================================
   r33_release.rst: release 2.1.1, make signoff at 31d024c
   ============================================================================

=================================================================
r33: release 2.1.1, make signoff from a clean checkout at 31d024c
=================================================================

``make signoff`` was run once in a fresh clone of 31d024c beside the lock,
with an empty build folder and ``--record``. It took 60 min 33 s and ended
with exit status 2. Its six routed DEF and GDS files equal r32's.

Verdicts
========

Every level gave SIGNOFF PASS, as listed below, with setup and hold the
worst over both modes and all corners.

==================  ============  =========  ========  =========  ======
Level               Verdict       Setup      Hold      Power      Goal
==================  ============  =========  ========  =========  ======
pwe_slice_1200      SIGNOFF PASS  +4.2 ps    +4.2 ps   38.9 mW    44 mW
pwe_prefetch_1200   SIGNOFF PASS  +2.5 ps    +1.0 ps   69.8 mW    74 mW
pwe_top_1200        SIGNOFF PASS  +66.4 ps   +3.0 ps   227.9 mW   245 mW
pwe_slice           SIGNOFF PASS  +2.4 ps    +4.2 ps   32.6 mW    37 mW
pwe_prefetch        SIGNOFF PASS  +6.6 ps    +1.0 ps   58.6 mW    62 mW
pwe_top             SIGNOFF PASS  +233.4 ps  +3.0 ps   191.2 mW   205 mW
==================  ============  =========  ========  =========  ======

Own checks
==========

Every own check passed but the budgets. The flat run read lane 0 of the
prefetcher's return inputs 3.2 ps over its budget at both grades:

.. code-block:: text

   budgets 1200: miss: pwe_prefetch func Return, lane 0 (input): flat 143.2 ps at u_prefetch/ret_in_addr[2] against a budget of 140 ps, margin -3.2 ps

The slice's lane 0 output budget of 690 ps leaves its register 113 ps to
its pin, so the 140 ps budget at the prefetcher leaves 27 ps for the channel
and the clock offset between the partitions, which r31's layouts had kept
within (121.6 ps). The new slice's lane register reaches its pin later, still
inside its own budget. A budget of 165 ps was tried in r34 and reshaped the
prefetcher's layout, which then failed sign-off, so the budget stays at 140
ps and the miss is open. The commits after 31d024c change no input of the
layouts or of sign-off.

The budgets that the change set met, at 833 ps: ``rst_n`` reached the slices
at 97.0 ps against 100 ps, and the handler ready and valid pins needed 497.2
ps outside against 515 ps. Flat timing gave setup +41.2 ps at SS and hold
+0.8 ps at FF (833 ps), insertion 488.4 to 527.8 ps with 39.4 ps of skew at
SS and 322.1 to 370.4 ps with 48.3 ps at FF, and the SLVT share 15.08%.

Release runs and hand-off
=========================

``signoff run LEVEL --release`` was then run at all six levels on this
build (sign-off 1.6d), from the same clone beside the lock, with its record
(``runs/signoff.csv`` as this run wrote it) and with ``-D layouts`` naming
the build, each into a folder of its own: the four partition levels side by
side with three threads each, then both tops with seven. All six passed,
with the lock, the record and the power goals compared:

.. code-block:: text

   SIGNOFF PASS pwe_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_prefetch_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_top_1200: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pwe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_prefetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_top: 31 passed; not applicable: frozen, antenna, faults

At ``pwe_top_1200`` the release run counts the locked testbench alone for
mutants, and its one survivor is the mutant that ``tb/pending`` names 107,
numbered 109 in the draw of this RTL:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1066 s
           note: survivor 109 (control): rtl/pwe_prefetch_window.sv:90: u_prefetch.u_scheduler.take_by_ready[6] stuck at 0 [...]

``make handoff HANDOFF_RELEASE=2.1.1`` in the same clone, whose commit still
named release 2.1, gathered 72 views in 2 min 2 s, 36 of both grades and 18
of each, and the written constraints gave the same worst slack as the level
constraints in all 36 pairs:

.. code-block:: text

   handoff: 72 views present, 72 files of release 2.1.1 listed in build/handoff/MANIFEST (18 for 1000 MHz, 18 for 1200 MHz, 36 for both)

``make test`` passed in a clean clone at d1864fc (18 passed, 0 failed).
