..
   ============================================================================
   r24_release.rst: release 2.0 candidate, make signoff at 8936873
   ============================================================================

==================================================================
r24: release 2.0 candidate, make signoff from a clean checkout
==================================================================

``make signoff`` was run once in a fresh clone of 8936873, with an empty
build folder. It synthesized and laid out every level at 833 ps, signed off
the partitions of both grades, then both tops, all with ``--record``, and ran
the project's own checks. It ran beside r23's run at efb358a for its first
hour and took 67 minutes.

Change since r23
================

r23 (efb358a) signed off all six levels and missed 7 budget groups at 833 ps
and 1 at 1000 ps. This commit changes the budget table alone (8936873):

* The prefetcher's ``pb_req_ready`` read 555.7 ps against 545 ps at 833 ps,
  with 22.1 ps of slack inside the prefetcher in its own flow, and its
  control inputs 174.5 ps against 170 ps, with 435.9 ps inside. Their
  ``func_1200`` budgets go to 560 and 180 ps.
* The layouts are built to the ``func_1200`` column, and a budget is time
  outside a partition, which does not depend on the period. The 1000 MHz
  column held two budgets under their 1200 MHz ones, so the top, built to
  the larger, could take more than the smaller: ``pb_req_ready`` 505 ps
  (read at 555.7 ps in r23) and the prefetcher's status outputs 145 ps
  (read at 301.6 ps on the layouts' own extraction). They go to 565 and
  330 ps, and no ``func`` budget is now under its ``func_1200`` budget. Each
  change raises a partition's constraint, and leaves it more time inside at
  1000 MHz than at 1200 MHz.

The slice's rows are unchanged, so its layout is r23's. The prefetcher and the
top were laid out again.

Verdicts
========

Setup and hold are sign-off's worst over both modes and all corners.

==================  ============  =========  ========  ========  =========
Level               Verdict       Setup      Hold      IR drop   Power
==================  ============  =========  ========  ========  =========
pwe_slice_1200      SIGNOFF PASS  +16.9 ps   +4.5 ps   0.61%     63.2 mW
pwe_prefetch_1200   SIGNOFF PASS  +7.8 ps    +7.4 ps   0.64%     77.8 mW
pwe_top_1200        SIGNOFF PASS  +24.9 ps   +2.5 ps   1.44%     333.0 mW
pwe_slice           SIGNOFF PASS  +11.5 ps   +4.5 ps   0.51%     52.9 mW
pwe_prefetch        SIGNOFF PASS  +5.3 ps    +7.4 ps   0.53%     65.1 mW
pwe_top             SIGNOFF PASS  +191.9 ps  +2.5 ps   1.20%     278.6 mW
==================  ============  =========  ========  ========  =========

Every level has no DRC or router marker, and passes LVS. The top's last
lines read:

.. code-block:: text

   SIGNOFF PASS pwe_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS pwe_top_1200: 30 passed; not applicable: frozen, antenna, faults, record

Own checks
==========

==========================================  =========================================
Check                                       Result
==========================================  =========================================
Bench, both simulators                      12 of 12 runs pass in each
Latency, RTL and routed netlists            3, 3, 4, 4 and 2, 2, 3, 3 cycles
Four-state check, RTL and netlists          no unknown control output
Scan shift                                  42 chains intact (191 to 726 flops)
SLVT share                                  11.69% of the engine's cells
Flat insertion and skew (1200 inputs)       468.5 to 513.3 ps, skew 44.8 ps at SS;
                                            313.4 to 358.4 ps, 45.0 ps at FF
Flat timing, sign-off parasitics            setup +10.1 ps (833 ps), +177.1 ps
                                            (1000 ps) at SS; hold +4.0 ps func,
                                            +3.3 ps shift at FF
Fill bandwidth                              60.19 GB/s at 1 ns, 72.34 GB/s at
                                            0.834 ns (833 ps in whole-ps half
                                            periods); goal 50 GB/s
Routed floorplan and scan check             every level passes; prefetcher chains
                                            535 and 536 flops
Equivalence with release 1.2                proved, slice and prefetcher; bad case fails
Bus plan                                    written; worst segment HC slice 3,
                                            +10.1 ps at 833 ps
Budgets, 1000 MHz                           27 of 27 groups and 3 drops met
Budgets, 1200 MHz                           22 of 27 groups met, 5 missed
==========================================  =========================================

The five groups that miss at 833 ps are the slice's:

.. code-block:: text

   budgets 1200: miss: pwe_slice func Handler cores, valid (input): flat 599.5 ps at u_slice3/core0_cmd_valid against a budget of 580 ps, margin -19.5 ps
   budgets 1200: miss: pwe_slice func Handler cores, data (input): flat 588.3 ps at u_slice3/core3_cmd_data[23] against a budget of 575 ps, margin -13.3 ps
   budgets 1200: miss: pwe_slice func Fill, east (output): flat 335.0 ps at u_slice0/fill_out_valid against a budget of 310 ps, margin -25.0 ps
   budgets 1200: miss: pwe_slice func Return, east (input): flat 344.0 ps at u_slice0/ret_in_addr[28] against a budget of 335 ps, margin -9.0 ps
   budgets 1200: miss: pwe_slice func Return, west, lanes 1 to 3 (output): flat 322.6 ps at u_slice1/ret_out_credit[9] against a budget of 305 ps, margin -17.6 ps

Diagnosis
=========

The handler inputs are a window at 833 ps. The slice's hold column asks the
top for 60 ps of delay outside ``cmd_valid`` at FF, and the top's hold cells
that give it cost about twice as much at SS, which takes the arrival past the
580 and 575 ps input budgets. The slice's own paths behind these pins keep
14.8 ps (``cmd_valid`` into the command gate's enable) and 31.4 ps
(``cmd_data``) in its flow, so the budgets cannot be raised without the slice
missing its own constraints. The fix that the plan names (S2) is inside the
slice: the capturing registers clocked earlier, by at most 35 ps, so that
the top pads less. It was not made.

The feedthroughs miss at both ends, in and out. In the slice's own timing a
feedthrough costs about 118 ps of cells and wire, plus 34 ps of OCV on the
reference clock of its two budgets (launch late, capture early), against
the 158 ps that 335 + 310 ps (fill) and 335 + 305 ps (return) leave. The
return chain reads 344.0 + 322.6 ps outside, 27 ps over the sum of its
budgets, so a split of the same sum cannot meet both; the fill chain reads
307.1 + 335.0 ps, 2.9 ps under it. Two trial layouts built to other slice
rows were not kept. With both feedthroughs split anew and the data input at
600 ps, the slice's clock tree builder found no tree within its window of 170
to 220 ps (the latest register at 225.5 ps). With the fill split anew and the
data input at 600 ps alone, the fill and data groups were met and the
return lanes output missed by 8.9 ps, but the top's last hold stage then put
two ``BUFx4`` on ``pb_req_ready``, which read 598.6 ps against 560 ps. Both
were judged on the layouts' own extraction. A third trial after r24 raised
all five groups (handler inputs 605 and 600 ps, fill 315 and 345 ps, return
350 and 330 ps): the slice's clock tree builder again found no tree within
170 to 220 ps, with the builder's clusters (203.4 to 227.4 ps) and with ten
other cluster sizes from 20 to 64, so the trial stopped at the tree.

Release runs and hand-off
=========================

``signoff run LEVEL --release`` was then run at all six levels on this
build, each into a folder of its own, the partitions four side by side and
then both tops. All six passed; the tops' last lines read:

.. code-block:: text

   SIGNOFF PASS pwe_top_1200: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS pwe_top: 31 passed; not applicable: frozen, antenna, faults

``make handoff`` on the same build gathered 72 views, 36 of both grades and
18 of each, in 1 min 45 s.

The own checks' bad cases were not run on this build, except those that
``make signoff`` runs: ``check-routed-bad``, ``cts-window-bad`` and
``equiv-release12-bad``, which failed as expected. ``fill-bandwidth-bad``
was run on its case files at bf417e4 and failed as expected.
