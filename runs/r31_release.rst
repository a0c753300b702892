..
   ============================================================================
   r31_release.rst: release 2.1, make signoff at 2be1d26
   ============================================================================

==================================================================
r31: release 2.1, make signoff from a clean checkout at 2be1d26
==================================================================

``make signoff`` was run once in a fresh clone of 2be1d26 beside the lock,
with an empty build folder. It synthesized and laid out every level at 833
ps, signed off the partitions of both grades, then both tops, all with
``--record``, and ran the project's own checks. It took 57 min 25 s and
ended with exit status 0. Its six routed DEF and GDS files equal those of
r29 and r30.

Verdicts
========

Setup and hold are sign-off's worst over both modes and all corners, and
power is sign-off's workload power at TT against the level's goal.

==================  ============  =========  ========  =========  ======
Level               Verdict       Setup      Hold      Power      Goal
==================  ============  =========  ========  =========  ======
pwe_slice_1200      SIGNOFF PASS  +12.0 ps   +4.3 ps   39.4 mW    44 mW
pwe_prefetch_1200   SIGNOFF PASS  +6.3 ps    +2.5 ps   69.8 mW    74 mW
pwe_top_1200        SIGNOFF PASS  +40.1 ps   +2.4 ps   229.6 mW   245 mW
pwe_slice           SIGNOFF PASS  +7.8 ps    +4.3 ps   33.0 mW    37 mW
pwe_prefetch        SIGNOFF PASS  +1.2 ps    +2.5 ps   58.7 mW    62 mW
pwe_top             SIGNOFF PASS  +207.1 ps  +2.4 ps   192.7 mW   205 mW
==================  ============  =========  ========  =========  ======

The tops' last lines read:

.. code-block:: text

   SIGNOFF PASS pwe_top_1200: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS pwe_top: 30 passed; not applicable: frozen, antenna, faults, record

Own checks
==========

Every own check of ``make signoff`` passed: the bench in both simulators,
the latency test on the RTL and the routed netlists, the four-state check,
scan shift through 42 chains, the SLVT share (16.17%), flat timing at both
periods (+34.1 ps setup at 833 ps, +201.1 ps at 1000 ps, hold +5.3 ps at
FF), flat insertion and skew with the SRAM clock pins counted (482.0 to
524.6 ps and 42.6 ps at SS, 50.1 ps at FF), the budgets (27 of 27 groups at
both grades, least margin 3.3 ps at 833 ps and 18.4 ps at 1000 ps), fill
bandwidth (72.34 and 60.19 GB/s), the routed floorplan check (52.97% and
54.64%), the proof against release 2.0 with its bad case, the request port
bench and the power by class with its bad case. ``doc/budgets.rst`` and
``doc/bus_plan.rst`` were written again by this run.

Release runs and hand-off
=========================

``signoff run LEVEL --release`` was then run at all six levels on this
build (sign-off 1.6d), from the same clone beside the lock, with its
record (``runs/signoff.csv`` as this run wrote it) and with ``-D layouts``
naming the build, each into a folder of its own. The four partition levels
were started side by side with three threads each; the two slice runs were
cut short unfinished when a work session ended, and were run again with
four threads each beside ``pwe_top_1200`` with seven, then ``pwe_top`` with
seven. All six passed, with the lock, the record and the power goals
compared, and their figures equal those of the run above. Their last lines
read:

.. code-block:: text

   SIGNOFF PASS pwe_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_prefetch_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_top_1200: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pwe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_prefetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_top: 31 passed; not applicable: frozen, antenna, faults

At ``pwe_top_1200`` the release run counts the locked testbench alone for
mutants. Its draw caught 30 of 30 mutants in all logic and 19 of 20 in
control logic (bars 85% and 70%), and the survivor is 107, as
``tb/pending`` says:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1125 s
           note: survivor 107 (control): rtl/pwe_prefetch_window.sv:90: u_prefetch.u_scheduler.take_by_ready[6] stuck at 0 [...]

``make handoff`` in the same clone (release 2.1, as its commit names it)
gathered 72 views from this build in 2 min 14 s, 36 of both grades and 18
of each, with sign-off's parasitics from the 1200 MHz runs. The written
constraints gave the same worst slack as the level constraints in all 36
level, grade, mode and corner pairs, and the top's GDS holds every cell of
both partitions' GDS, none missing, extra or differing:

.. code-block:: text

   handoff: the written SDC gives the same worst slack in 36 level, grade, mode and corner pairs
   handoff: 72 views present, 72 files of release 2.1 listed in build/handoff/MANIFEST (18 for 1000 MHz, 18 for 1200 MHz, 36 for both)
