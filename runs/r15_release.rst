..
   ============================================================================
   r15_release.rst: release 1.1, make signoff at its own commit a0b0cf5
   ============================================================================

===================================================================
r15: release 1.1, SIGNOFF PASS and every own check, from a0b0cf5
===================================================================

``make signoff`` was run once in a fresh clone of commit a0b0cf5, the
release 1.1 commit, with an empty build folder: synthesis, the layout of
every level to GDS and abstracts, the bump list, whole sign-off runs with
``--record`` (both partitions side by side, then the top) and the project's
own checks. It took 76 minutes on 15 cores, the first 20 beside a CI run, and
ended with status 0.

==========  ============  =========  =========  ========  ========
Level       Verdict       Setup      Hold       IR drop   Power
==========  ============  =========  =========  ========  ========
slice       SIGNOFF PASS  +19.6 ps   +6.5 ps    0.46%     53.0 mW
prefetcher  SIGNOFF PASS  +24.2 ps   +6.2 ps    0.78%     64.9 mW
top         SIGNOFF PASS  +116.2 ps  +5.3 ps    1.70%     278.5 mW
==========  ============  =========  =========  ========  ========

Both partitions are r12's layouts byte for byte: their evaluated
constraints are unchanged by the budget table, and their clock trees lie in
the window, so the rebuild of a tree did not start. The top is the one built
on budget views (r13 c). The layouts of this run (SHA-256, first 12 digits):

.. code-block:: text

   pwe_slice     final.def e4fa88250ce2  final.gds 982610711b1b  final.v 2c855151d844  pwe_slice.lef e3cba7f3aa40
   pwe_prefetch  final.def b67899d887b4  final.gds db162ba7cd67  final.v 457eb08f5003  pwe_prefetch.lef cd505ac94de3
   pwe_top       final.def 02f3047db398  final.gds 426461df298b  final.v b6f15d710135  pwe_top.lef 2ac5b5f60ca0

Own checks
==========

Every check of ``make signoff`` passed on the same layouts, as listed below,
beside r12.

=============================================  ==================  ==================
Check                                          r12                 r15
=============================================  ==================  ==================
Flat setup at SS, both modes                   +25.1 ps            +78.6 ps
Flat hold at FF, both modes                    +5.3 ps             +6.2 ps
Flat insertion at SS                           482.3 to 525.9 ps   481.2 to 530.5 ps
Flat skew, SS and FF                           43.6, 60.4 ps       49.3, 60.4 ps
Port budgets at the partition pins             22 of 27 met        27 of 27 met
Worst budget margin                            -28.7 ps            +7.6 ps
SLVT share of the engine's cells               10.52%              10.81%
Routed utilization, slice and prefetcher       52.74%, 53.72%      52.74%, 53.72%
Scan shift, 42 chains                          intact              intact
Four-state check, RTL and netlists             pass                pass
Fill and credit latency, RTL and netlists      3,3,4,4 / 2,2,3,3   3,3,4,4 / 2,2,3,3
Floorplan and scan targets, routed             pass                pass
Clock tree window, bad case                    not run             fails as expected
=============================================  ==================  ==================

The tightest budget groups, func mode at SS, from the generated section of
the timing budgets:

.. code-block:: text

   pwe_prefetch  Return, lane 0         input  140  132.4   7.6
   pwe_prefetch  Packet buffer, ready   input  505  490.8  14.2
   pwe_slice     Handler cores, valid   input  650  628.4  21.6
   pwe_slice     Scan                   input  420  395.9  24.1

The top's clock tree stage read its taps at 300.3 to 314.6 ps as built,
inside the 300 to 330 ps window, and stopped on nothing.

Release runs
============

``signoff run --release`` was run at every level on these layouts from the
checkout at 8535bd7, which holds this run's record (``runs/signoff.csv``),
with the lock and the record compared. A first set of release runs, from a
checkout placed where the lock could not be found, passed the two partitions
with the lock check not applicable, and was run again.

The release runs gave the verdicts below.

==========  ============  ======  ================================================
Level       Verdict       Passed  Not applicable
==========  ============  ======  ================================================
slice       SIGNOFF PASS  29      frozen, antenna, rebuilt, levels, faults
prefetcher  SIGNOFF PASS  29      frozen, antenna, rebuilt, levels, faults
top         SIGNOFF PASS  31      frozen, antenna, faults
==========  ============  ======  ================================================

The top's release run took 73 minutes at five threads beside the other two,
most of it in its DRC windows.

Hand-off
========

``make handoff`` gathered all 53 views from these layouts and sign-off's
parasitics, and the stand-alone constraints written for it gave the same
worst slack as the constraint files in all 18 pairs of level, mode and
corner. The partitions' views are r12's, so the timer correlation of the
integration notes holds for them unchanged.
