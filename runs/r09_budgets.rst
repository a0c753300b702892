..
   ============================================================================
   r09_budgets.rst: first round of derived port budgets, from a clean checkout
   ============================================================================

==============================================================
r09: port budgets derived from the flat run, from 08a7126
==============================================================

``make signoff`` was run once in a fresh clone of commit 08a7126 with an
empty build folder. The commit gave the partitions port budgets derived from
the flat run of r08 (each group's latest flat figure at the partition pins
plus 20 ps, 5 ps on the fill and return feedthroughs, never under the plan's
figure), in place of the plan's budgets, which the flat run of r08 missed at
18 of 25 groups (see doc/budgets.rst, section Derivation from the flat run).
The whole run took about 35 minutes on 15 cores.

Verdicts
========

==========  ============  ==========================================================
Level       Verdict       Miss
==========  ============  ==========================================================
slice       SIGNOFF PASS  setup +23.2 ps, hold +10.1 ps at FF
prefetcher  FAIL          clocks: port skew 52.0 ps against the 50 ps limit
top         FAIL          slack hold/shift/FF -0.5 ps; levels (the prefetcher's FAIL)
==========  ============  ==========================================================

Own checks on the same layouts: flat timing met the functional mode (setup
+45.4 ps at SS, hold +3.6 ps at FF) and missed the shift mode at FF by 0.6 ps
on the top's path below; the budgets check missed 2 of 27 groups; the
four-state check, scan shift, SLVT share, insertion and skew, latency on the
RTL and on the netlists, and the routed floorplan check (slice 52.80%,
prefetcher 53.50%) passed.

Misses, causes and fixes
========================

**Prefetcher port skew.** The fill output registers, under a clock gate that
the flow lifted above the root buffer of the prefetcher's tree, arrived
52 ps ahead of the mean arrival that the port budgets count from. With a 0 ps
minimum output delay, the fill outputs then took two hold cells each, as much
time as their early clock had given to setup. Fix, bec08a5: the setting
``CTS_EARLY_GATE_LIFT`` of flow/scripts/cts.tcl, 0 for both partitions, leaves
the gate under the root buffer. Rebuilt from the tree stage in the working
build and checked with ``signoff run --only slack,clocks``: port skew
26.5 ps, setup +23.4 ps, hold +5.7 ps, PASS.

**Top shift-mode hold.** ``ring_rst_n`` into the first stage of the hub's
ring reset synchronizer (``u_hub.u_ring_reset.u_sync.stage1``), which the
shift mode times as an input, met by 0.4 ps in the flow's FF session and
missed by 0.5 ps at sign-off. The flow's hold margin in the shift mode was
-0.01 ps, set for the partitions' scan paths. Fix, dc386cf: the setting
``HOLD_FF_SHIFT_MARGIN`` gives the shift mode's FF hold repair, after the tree
and in the ECO, its own margin: 3 ps at the top, -0.01 ps in the partitions.

**Budgets.** The handler inputs of the slices missed their derived budgets:

======================  ========  ===========  ========
Group                   Budget    Flat, r09    Margin
======================  ========  ===========  ========
Handler cores, valid    615 ps    617.5 ps     -2.5 ps
Handler cores, data     640 ps    647.9 ps     -7.9 ps
======================  ========  ===========  ========

The other groups met, by 10.4 ps (prefetcher scan in) to 73 ps (feedthrough
groups 28 to 73 ps, packet buffer ready 27.2 ps, packet buffer response
14.1 ps, slice error status 11.1 ps). The flat arrival at a partition pin
includes the top's hold padding, which comes in whole delay cells and moved
the handler inputs' latest figure by up to 33 ps between r08 and r09, more
than the 20 ps margin. Fix, f607e3f: a second round that takes each group's
latest figure over r08 and r09 plus 30 ps where the first round's budget fell
short of it.

==========  ==============================  ==============  ==================
Run         Budgets                         Groups missed   Flat setup, SS
==========  ==============================  ==============  ==================
r08         plan                            18 of 25        +38.0 ps
r09         first round (r08 + 20 ps)       2 of 27         +45.4 ps
==========  ==============================  ==============  ==================

The second round is judged by the next clean run, r10.
