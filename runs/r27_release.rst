..
   ============================================================================
   r27_release.rst: release 2.0, make signoff at 34fe51c
   ============================================================================

==================================================================
r27: release 2.0, make signoff from a clean checkout at 34fe51c
==================================================================

``make signoff`` was run once in a fresh clone of 34fe51c, with an empty
build folder. It synthesized and laid out every level at 833 ps, signed off
the partitions of both grades, then both tops, all with ``--record``, and ran
the project's own checks. It took 58 minutes and ended with exit status 0.

Change since r24
================

r25 and r26 record the steps. Against r24 (8936873):

* The slice's clock gates are ``ICGx1`` SLVT, swapped before its tree is
  built; the return inputs' port buffers are ``BUFx12f`` SLVT; its layout
  asks the feedthrough outputs for 10 ps more than their budgets.
* The top's hold sessions at FF pad with SLVT cells alone, and its budget
  views hold the prefetcher's control inputs to 15 ps less than the table.
* The slice's budget rows at 833 ps: handler ``cmd_valid`` 610 ps and
  ``cmd_data`` 600 ps (580 and 575 before), fill 305 and 340 ps (335 and
  310), return 315 and 345 ps (335 and 305). The prefetcher's rows, and the
  prefetcher's layout, are r24's.

Verdicts
========

Setup and hold are sign-off's worst over both modes and all corners; the
drops are the budgets check's reading of sign-off's reports.

==================  ============  =========  ========  ========  =========
Level               Verdict       Setup      Hold      IR drop   Power
==================  ============  =========  ========  ========  =========
pwe_slice_1200      SIGNOFF PASS  +16.8 ps   +6.0 ps   0.48%     63.7 mW
pwe_prefetch_1200   SIGNOFF PASS  +7.8 ps    +7.4 ps   0.64%     77.8 mW
pwe_top_1200        SIGNOFF PASS  +56.5 ps   +3.0 ps   1.44%     334.7 mW
pwe_slice           SIGNOFF PASS  +9.1 ps    +6.0 ps   0.40%     53.3 mW
pwe_prefetch        SIGNOFF PASS  +5.3 ps    +7.4 ps   0.53%     65.1 mW
pwe_top             SIGNOFF PASS  +223.5 ps  +3.0 ps   1.20%     280.1 mW
==================  ============  =========  ========  ========  =========

The tops' last lines read:

.. code-block:: text

   SIGNOFF PASS pwe_top_1200: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS pwe_top: 30 passed; not applicable: frozen, antenna, faults, record

Own checks
==========

==========================================  =========================================
Check                                       Result
==========================================  =========================================
Bench, both simulators                      12 of 12 runs pass in each
Latency, RTL and routed netlists            3, 3, 4, 4 and 2, 2, 3, 3 cycles
Four-state check, RTL and netlists          no unknown control output
Scan shift                                  42 chains intact (191 to 726 flops)
SLVT share                                  15.19% of the engine's cells (slice
                                            16.59%, prefetcher 8.24%, top 20.40%)
Flat insertion and skew (1200 inputs)       464.0 to 514.3 ps, skew 50.3 ps at SS;
                                            318.2 to 361.9 ps, 43.7 ps at FF
Flat timing, sign-off parasitics            setup +15.4 ps (833 ps), +182.4 ps
                                            (1000 ps) at SS; hold +6.0 ps func,
                                            +4.2 ps shift at FF
Fill bandwidth                              60.19 GB/s at 1 ns, 72.34 GB/s at
                                            0.834 ns (833 ps in whole-ps half
                                            periods); goal 50 GB/s
Routed floorplan and scan check             every level passes; slice 52.96%,
                                            prefetcher 54.68% routed utilization
Equivalence with release 1.2                proved, slice and prefetcher; bad case fails
Bus plan                                    written; worst segment HC slice 3,
                                            +46.0 ps at 833 ps
Budgets, 1200 MHz                           27 of 27 groups and 3 drops met; least
                                            margin 8.3 ps (slice fill input)
Budgets, 1000 MHz                           27 of 27 groups and 3 drops met; least
                                            margin 20.8 ps
==========================================  =========================================

The budget groups at 833 ps that r24 missed, flat figure against budget:

==============================================  ===============  ===============
Group                                           r24 (8936873)    r27 (34fe51c)
==============================================  ===============  ===============
Slice, handler ``cmd_valid`` in                 599.5 / 580      587.5 / 610
Slice, handler ``cmd_data`` in                  588.3 / 575      570.8 / 600
Slice, fill west in                             307.1 / 335      296.7 / 305
Slice, fill east out                            335.0 / 310      320.8 / 340
Slice, return east in                           344.0 / 335      292.5 / 315
Slice, return west lanes 1 to 3 out             322.6 / 305      319.2 / 345
==============================================  ===============  ===============

The bad cases that ``make signoff`` runs (``check-routed-bad``,
``cts-window-bad`` and ``equiv-release12-bad``) failed as expected. The other
own checks' bad cases were not run on this build.

Release runs and hand-off
=========================

``signoff run LEVEL --release`` was then run at all six levels on this
build, each into a folder of its own, the four partitions side by side with
three threads each and then both tops with seven. All six passed, the lock
and the record compared; the tops' last lines read:

.. code-block:: text

   SIGNOFF PASS pwe_top_1200: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pwe_top: 31 passed; not applicable: frozen, antenna, faults

``make handoff`` on the same build gathered 72 views, 36 of both grades and
18 of each, in 1 min 45 s; the written constraints gave the same worst slack
as the level constraints in all 36 level, grade, mode and corner pairs.

Mutants
=======

Sign-off's mutant draw at ``pwe_top_1200`` caught 49 of 50 mutants, which
passes its bar. The survivor, number 107 (control), holds
``take_by_ready[6]`` at 0 in the prefetcher window's credit select
(``rtl/pwe_prefetch_window.sv`` line 90), logic of the 2.0 RTL (r21). r24's
draw had the same survivor, and it was not listed then. The testbench is
locked, so no test was added; it stands in ``tb/pending``.
