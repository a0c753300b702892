..
   ============================================================================
   r11_budgets.rst: third round of port budgets, and a slice tree out of target
   ============================================================================

==================================================================
r11: third round of port budgets, from 9157eac
==================================================================

``make signoff`` was run once in a fresh clone of commit 9157eac with an
empty build folder. Beside r10's commit, it held the third round of port
budgets (where r10 left a group under 30 ps of margin, the r10 figure plus
half the group's flat setup slack) and the slice's ECO padding only the ends
that miss its hold margin at FF (e3162af). The whole run took 72 minutes on
15 cores.

Verdicts
========

==========  ============  =========  =========  ===============================================
Level       Verdict       Setup      Hold       Miss
==========  ============  =========  =========  ===============================================
slice       SIGNOFF PASS  +20.4 ps   +6.0 ps
prefetcher  SIGNOFF PASS  +24.2 ps   +6.2 ps
top         FAIL          +15.3 ps   -11.5 ps   hold at FF, prefetcher ``fill_out`` to slice 0
                                                ``fill_in``, 149 ends; -2.1 ps at SS
==========  ============  =========  =========  ===============================================

Own checks on the same layouts: flat timing missed setup by 67.3 ps at SS
(``pb_req_ready`` into the prefetcher's scheduler, and the handler inputs)
and hold by 20.5 ps at FF (fill bus into slice 0); flat insertion reached
685.2 ps against 600 ps and skew 129.1 ps against 100 ps; the budgets check
missed 13 of 27 groups. The routed utilization met its targets: slice
52.96%, prefetcher 53.72%. The scan shift, four-state, SLVT (11.24%) and
latency checks passed.

Cause
=====

The slice's clock tree came out deeper than its target. The flow's tree
report of the slice reads:

.. code-block:: text

   r10  tree as built  2895 sinks, 203.0 to 220.5 ps, mean 209.6 ps, depth 5 to 6 cells
   r11  tree as built  2895 sinks, 266.0 to 304.4 ps, mean 282.0 ps, depth 6 to 8 cells
                       target 170 to 220 ps

The new budgets gave the slice another netlist and placement, and the tree
builder clustered the 2,887 sinks into a tree of eight levels in place of
six. The slice's own sign-off is blind to this, since its budgets count from
its mean clock arrival. The slice's timing view then gave a clock tree path
of 284.1 ps in place of 210.3 ps, and the top's tree padded its trunk taps
with delay cells to level every register with the slices' later arrival:
the top's registers came to 577 to 587 ps and the slices' to 629 to 685 ps,
against 495 to 511 and 493 to 525 ps in r10. The top's sign-off, on the
partitions' views, met setup; flat timing, with the partitions' real trees,
did not, and the extra delay cells on the top's trunk spread the arrivals
beyond the skew limit.

The flow reports the tree's window against its target but does not stop on
it, so the run went on to sign-off. This is listed as a weakness of the
flow.

Fix
===

c2618ec returns the slice's port budgets to the second round, with which
the slice built its tree within the target in r10. The prefetcher, whose
tree came out at 192.5 ps, keeps the third round. The slice keeps its ECO
change, which took its routed utilization from 53.08% to 52.96% here.
