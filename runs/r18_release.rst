..
   ============================================================================
   r18_release.rst: release 1.2, make signoff at its own commit 84fbe6f
   ============================================================================

=================================================================
r18: release 1.2, make signoff from a clean checkout at 84fbe6f
=================================================================

``make signoff`` was run once in a fresh clone of commit 84fbe6f, the
release 1.2 commit, with an empty build folder. It rebuilt and signed off
release 1.1, ran the ECO stage, signed off ``pwe_slice_eco1`` and then
``pwe_top_eco1``, all with ``--record``, and ran the project's own checks of
both releases. It took 116 minutes on 15 cores, beside release runs of
release 1.1's levels on r17's build, and ended with status 0.

Verdicts
========

The verdicts and main figures of every level are listed below.

================  ============  =========  ========  ========  =========
Level             Verdict       Setup      Hold      IR drop   Power
================  ============  =========  ========  ========  =========
pwe_slice         SIGNOFF PASS  +19.6 ps   +6.5 ps   0.46%     53.0 mW
pwe_prefetch      SIGNOFF PASS  +24.2 ps   +6.2 ps   0.78%     64.9 mW
pwe_top           SIGNOFF PASS  +116.2 ps  +5.3 ps   1.70%     278.5 mW
pwe_slice_eco1    SIGNOFF PASS  +19.5 ps   +6.3 ps   0.46%     53.0 mW
pwe_top_eco1      SIGNOFF PASS  +116.2 ps  +5.3 ps   1.70%     278.5 mW
================  ============  =========  ========  ========  =========

Release 1.1's six DEF and GDS files equal r15's checksums. The ECO stage gave
the same slice as r16 and r17. The layouts of release 1.2 (SHA-256, first 12
digits):

.. code-block:: text

   pwe_slice (ECO 1)  final.def 1aedad517d85  final.gds 1f26db1b8711  final.v 16e4092bd11d  pwe_slice.lef e3cba7f3aa40
   pwe_top            final.gds 22b6088a3f10, with release 1.1's DEF 02f3047db398

The slice's abstract is release 1.1's byte for byte (e3cba7f3aa40).

Frozen figures and goals
========================

``pwe_slice_eco1``: cells_added 4, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 19, against the goals of at most 64 logic
cells and 200 nets. Ports, pins, pin order, outline, placement and clock tree
are unchanged. The ECO took out 4 DECAPx10 and put back 4 DECAPx2, which the
frozen check does not count, and ``make eco1-fill-check`` held them to the
new cells' rows. ``pwe_top_eco1``: netlist, placement, clock tree, pins, pin order, outline
and the wires and vias of every layer unchanged (25 of 25 items, every figure
0). Its levels check read the ``pwe_slice_eco1`` run of this build.

Own checks
==========

Every own check passed on the layouts of both releases. The checks of
release 1.2 (``make eco1-checks``, 12 steps, and their 7 bad cases) read the
ECO's slice, release 1.1's prefetcher and top, and the parasitics of the
``pwe_slice_eco1``, ``pwe_prefetch`` and ``pwe_top_eco1`` runs.

=============================================  ==================  ==================
Check                                          Release 1.1         Release 1.2
=============================================  ==================  ==================
Flat setup at SS, func mode                    +78.6 ps            +32.5 ps
Flat hold at FF, both modes                    +6.2 ps             +6.2 ps
Flat insertion at SS                           481.2 to 530.5 ps   481.2 to 530.5 ps
Flat skew, SS and FF                           49.3, 60.4 ps       49.3, 60.4 ps
Port budgets at the partition pins             27 of 27 met        27 of 27 met
Worst budget margin                            +7.6 ps             +7.6 ps
SLVT share of the engine's cells               10.81%              10.83%
Routed utilization, slice                      52.74%              52.75%
Scan shift, 42 chains                          intact              intact
Four-state check, RTL and netlists             pass                pass (patched RTL)
Fill and credit latency, netlists              3,3,4,4 / 2,2,3,3   3,3,4,4 / 2,2,3,3
Floorplan and scan targets, routed             pass                pass
=============================================  ==================  ==================

The flat setup margin falls because the worst paths now end at the error
pulse registers of the four slices, through the added gates, and is still
met. The ECO's equivalence proof, its two bad cases, the fill check and its
bad case passed. Release 1.2's bench passed its twelve runs in both
simulators, and on release 1.1's RTL it failed in the ecc, core_reset and
ring_reset runs, as it must:

.. code-block:: text

   core_reset  BENCH FAIL 12 errors in core_reset, first: core0 load 0, poisoned load: sts_error 0 in the cycle after its execute edge, expected 1
   ring_reset  BENCH FAIL 39 errors in ring_reset, first: core7 load 0, poisoned load: sts_error 0 in the cycle after its execute edge, expected 1
   ecc         BENCH FAIL 49 errors in ecc, first: core2 load 3, poisoned load: sts_error 0 in the cycle after its execute edge, expected 1

Fill bandwidth, sign-off's bench figure of the workload run, is 60.19 GB/s in
both releases.

Release runs
============

``signoff run --release`` was run from a checkout beside the lock at the
commits listed below, each level with its own output folder. The runs of
release 1.1's levels read r17's build, whose six DEF and GDS files equal
r18's and r15's by checksum, and began while r18 ran. The runs of release
1.2's levels read r18's build, after its record was committed.

==============  ========  ==========  =====================================
Level           Commit    Build       Verdict
==============  ========  ==========  =====================================
pwe_slice       84fbe6f   r17         SIGNOFF PASS, 29 passed
pwe_prefetch    84fbe6f   r17         SIGNOFF PASS, 29 passed
pwe_top         84fbe6f   r17         SIGNOFF PASS, 31 passed
pwe_slice_eco1  38f1855   r18         SIGNOFF PASS, 30 passed
pwe_top_eco1    23be870   r18         SIGNOFF PASS, 32 passed
==============  ========  ==========  =====================================
