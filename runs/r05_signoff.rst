..
   ============================================================================
   r05_signoff.rst: whole sign-off of the closed layouts
   ============================================================================

=================
r05 Sign-off
=================

After the closure of r04 every level was laid out again by content-stamped
stage reruns, frozen as one snapshot (``make signoff-snapshot``, commit
7187f1a) and signed off whole, partitions first, with ``--record``, which
wrote ``runs/signoff.csv``. The partitions pass. The verdicts are listed
below.

==========  ============  =========  =========  ========  ==========  ========
Level       Verdict       Setup      Hold       IR drop   Insertion   Power
==========  ============  =========  =========  ========  ==========  ========
slice       SIGNOFF PASS  +31.8 ps   +10.6 ps   0.50%     193 ps      52.1 mW
prefetcher  SIGNOFF PASS  +3.2 ps    +5.1 ps    0.74%     200 ps      65.2 mW
top         SIGNOFF FAIL  +22.3 ps   -52.1 ps   1.81%     465 ps      275.3 mW
==========  ============  =========  =========  ========  ==========  ========

The top passed 28 checks, its levels check among them, and failed two:

.. code-block:: text

   FAIL  slack   fail hold/shift/TT: -0.052127 ns, rst_n to u_hub.u_core_reset.u_sync.stage1/D;
                      3 of 5182 endpoints miss
   FAIL  drc     fail rule/V4.S.1-2-3: 353 of 'Min. spacing between V4 : 33nm'
                 fail rule/V5.S.1-2-3: 45 of 'Min. spacing between V5 : 33nm'

The hold miss is in the shift mode alone. There ``test_mode`` bypasses the
reset synchronizer and the constraints time ``rst_n`` as an input from the
mean clock arrival, so the hub's reset registers, which have no hold padding
on that path, miss by up to 52 ps. The V4 and V5 markers rose from 7 in r03
to 398. Every one of them lies 36 to 66 nm inside a partition's edge, at an
edge pin: V4 at the slices' M5 handler pins on the north and south edges, V5
at the M4 and M6 spine pins on the east and west edges. There the top's via
onto the pin stands too close to the partition's own via behind it, which
the abstract stopped showing when its obstructions were cleared over each
edge pin and 0.05 um behind it. The top's grid is not involved.
The top's IR drop with the bump-pad grid and the partitions' own power is
1.81% against its 2.2% share.

The project's own checks on the same layouts gave flat setup of +0.5 ps at
SS and hold of +5.1 ps at FF in the functional mode, flat insertion of 474.6
to 524.2 ps with 49.6 ps of skew, an SLVT share of 8.1%, and all 42 scan
chains intact. Flat hold in the shift mode misses on the same ``rst_n``
paths. The four-state check of the netlists finds 31 ``scan_out`` bits
unknown after reset, since their chains end on flip-flops without reset.

A rebuild of every level from an empty folder at 0ffa484 gave layouts close
to the snapshot but not equal to it (the slice has 70,478 components against
69,922), and that rebuild was not signed off.

CI was run afterwards as it runs on a landing, ``.ci/run`` in a fresh clone
at 50d7849 with its own build folder. Every one of its 8 steps passed in
11 min 4 s. Among them, ``signoff run --only lock,design,bench`` passed at
every level, with coverage and mutants at the top (460 s for the three), and
the early run passed at every level.
