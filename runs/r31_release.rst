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

Not done at this stop
=====================

``signoff run --release`` at all six levels and ``make handoff`` on this
build were started after the run, and had not finished when the work
stopped, so neither is recorded as passed. They are the next step for the
release.
