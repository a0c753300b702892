..
   ============================================================================
   r10_budgets.rst: second round of derived port budgets, from a clean checkout
   ============================================================================

==============================================================
r10: second round of port budgets, from f607e3f
==============================================================

``make signoff`` was run once in a fresh clone of commit f607e3f with an
empty build folder. Beside r09's commit, it held the prefetcher's fill
output gate under the root buffer (bec08a5), the top's own shift-mode hold
margin at FF (dc386cf) and the second round of port budgets (each group's
latest flat figure over r08 and r09 plus 30 ps, where the first round fell
short). The whole run took 69 minutes on 15 cores.

Verdicts
========

Every level gave SIGNOFF PASS:

==========  ============  =========  =========  ========
Level       Verdict       Setup      Hold       IR drop
==========  ============  =========  =========  ========
slice       SIGNOFF PASS  +26.1 ps   +10.7 ps   0.46%
prefetcher  SIGNOFF PASS  +10.5 ps   +8.2 ps    0.72%
top         SIGNOFF PASS  +73.3 ps   +8.4 ps    1.70%
==========  ============  =========  =========  ========

The prefetcher's port skew, which failed r09, passed, and so did the top's
shift-mode hold at FF.

Own checks
==========

===========================  ================================================
Check                        Result
===========================  ================================================
Flat timing, both modes      setup +35.0 ps at SS, hold +8.2 ps at FF
Flat insertion and skew      493.3 to 525.3 ps at SS, 31.9 ps of skew
SLVT share                   10.21% of the engine's cells
Scan shift                   42 chains intact, 191 to 726 flops
Four-state check             RTL and netlists, no control output unknown
Latency, RTL and netlists    fill 3, 3, 4, 4 and credit 2, 2, 3, 3 cycles
Floorplan, routed            FAIL: slice 53.08% (target 52% within one
                             point); prefetcher 53.80%
Budgets                      FAIL: 3 of 27 port budget groups missed
===========================  ================================================

Misses, causes and fixes
========================

**Slice routed utilization, 53.08%.** The routed slice holds 266 um² more
than after global placement (``flow/growth.py``): hold cells 154.4 um², setup
repair 132.2 um², the tree 34.5 um², less 85.1 um² of removed cells. The ECO's
session at FF, with a hold margin of 8 ps, found 70 ends under the margin
(the worst at +0.56 ps) and added 1,092 hold cells, 474 of them in front of
the fill write data registers, since the repair also pads ends that meet
the margin narrowly. Fix, e3162af: the setting ``HOLD_ECO_FF_MISSED_ONLY``
lets that session pad only the ends that miss the margin, in the slice; the
prefetcher and the top keep the padding.

**Budgets.** Three groups missed:

======================  ========  ===========  ========  ============
Group                   Budget    Flat, r10    Margin    Flat slack
======================  ========  ===========  ========  ============
Slice ``sts_error``     510 ps    531.0 ps     -21.0 ps  246.8 ps
Slice scan in, func     420 ps    422.0 ps     -2.0 ps   321.8 ps
Slice scan in, shift    2220 ps   2222.0 ps    -2.0 ps   7521.8 ps
======================  ========  ===========  ========  ============

The handler ``valid`` inputs met by 6.1 ps (flat slack 62.8 ps) and the
prefetcher's packet buffer response by 11.7 ps (182.8 ps); the handler data
inputs, which r09 missed, met by 40.0 ps. ``sts_error`` had met by 11.1 ps
in r09, so its flat figure moved by 52 ps between the builds: the groups
that miss have hundreds of ps of flat slack, and the top's share of such a
path is what its repair leaves after sizing cells down and padding hold.
Fix, 9157eac: a third round, in which each group that r10 left under 30 ps
of margin takes the r10 figure plus half its flat setup slack (see
doc/budgets.rst, section Derivation from the flat run).

==========  ==============================  ==============  ================
Run         Budgets                         Groups missed   Slice, routed
==========  ==============================  ==============  ================
r08         plan                            18 of 25        52.49%
r09         first round (r08 + 20 ps)       2 of 27         52.80%
r10         second round (+ 30 ps)          3 of 27         53.08%
==========  ==============================  ==============  ================

The third round and the slice's hold padding are judged by the next clean
run, r11.
