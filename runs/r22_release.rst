..
   ============================================================================
   r22_release.rst: release 2.0 candidate, make signoff at e2ba677
   ============================================================================

=================================================================
r22: release 2.0 candidate, make signoff from a clean checkout
=================================================================

``make signoff`` was run once in a fresh clone of e2ba677, with an empty
build folder. It synthesized and laid out every level at 833 ps, signed off
the partitions of both grades, then both tops, all with ``--record``, and ran
the project's own checks. It ran beside ``make test`` at aba66a8 and a
hand-off trial.

Verdicts
========

The verdicts and main figures of the six levels are listed below. Setup and
hold are sign-off's worst over both modes, SS and FF.

==================  ============  =========  ========  ========  =========
Level               Verdict       Setup      Hold      IR drop   Power
==================  ============  =========  ========  ========  =========
pwe_slice_1200      SIGNOFF PASS  +16.9 ps   +4.5 ps   0.61%     63.2 mW
pwe_prefetch_1200   SIGNOFF PASS  +3.7 ps    +0.7 ps   0.79%     78.0 mW
pwe_top_1200        SIGNOFF FAIL  +45.0 ps  -4.9 ps   1.44%     333.2 mW
pwe_slice           SIGNOFF PASS  +11.5 ps   +4.5 ps   0.51%     52.9 mW
pwe_prefetch        SIGNOFF PASS  +11.1 ps   +0.7 ps   0.66%     65.3 mW
pwe_top             SIGNOFF FAIL  +212.0 ps -4.9 ps   1.21%     278.8 mW
==================  ============  =========  ========  ========  =========

Both tops fail one item, hold at FF in both modes:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.004924 ns (at least 0), core12_cmd_valid to u_slice3/core0_cmd_valid; 5 of 5180 endpoints miss, by 0.01139 ns in all
           fail hold/shift/FF: -0.004924 ns (at least 0), core12_cmd_valid to u_slice3/core0_cmd_valid; 5 of 5182 endpoints miss, by 0.01139 ns in all

The slice's handler ``cmd_valid`` inputs take a 60 ps hold budget outside
the pin (r21), which the top supplies by padding each pin against the
slice's timing view. The top's own hold repair read these pins as met with
its 14 ps margin at FF, and sign-off reads slice 3's core 0 pin 4.9 ps
short. The miss does not depend on the grade. It is listed in
``tb/pending`` for both tops, and the next step is a scripted hold ECO on
the routed top at those five pins, or a larger margin for the slice 3 pins
alone. No such run was made.

Own checks
==========

The own checks that ``make signoff`` runs after the tops gave the results
below (both grades unless a grade is named).

==========================================  =========================================
Check                                       Result
==========================================  =========================================
Bench, both simulators                      12 of 12 runs pass in each
Latency, RTL and routed netlists            3, 3, 4, 4 and 2, 2, 3, 3 cycles
Four-state check, RTL and netlists          no unknown control output
Scan shift                                  42 chains intact
SLVT share                                  11.59% of the engine's cells
Flat insertion and skew (1200 inputs)       469.3 to 513.9 ps, 44.6 ps SS, 52.8 ps FF
Flat timing, sign-off parasitics            setup +33.4 ps (833 ps), +200.4 ps
                                            (1000 ps) at SS; hold -1.2 ps at FF
Fill bandwidth, 1000 MHz                    60.19 GB/s, passes
Fill bandwidth, 1200 MHz                    fails: the bench applied clk at 0.834 ns
Equivalence with release 1.2                proved, slice and prefetcher; bad case fails
Bus plan                                    written; HC slice 3 hold -1.2 ps at FF
==========================================  =========================================

The fill bandwidth check of the 1200 MHz grade refuses the top's report,
since the bench rounds half periods to whole picoseconds and applied clk at
0.834 ns, which the check compares exactly with 0.833 ns; sign-off's bench
check accepts it and gives 72.34 GB/s. Both misses stand in ``tb/pending``.
The budgets check missed 4 of 27 groups at 833 ps (worst the slice's return
lanes 1 to 3 output, -37.7 ps, and its fill output, -25.1 ps) and 2 at
1000 ps (the prefetcher's ready, -15.6 ps, and return lane 0, -2.9 ps). The
routed floorplan and scan check failed on the prefetcher, whose clk chains
hold 533 to 537 flops, more than 3 apart; the slice and the top passed. These
stand in ``tb/pending``. ``make signoff`` took 108 minutes.

What was not run
================

``signoff run --release`` was not run at any level, since the tops are not
signed off. ``make handoff`` was run as a trial on the layouts' own
extraction only (72 views, 36 of both grades and 18 of each), not on this
build's sign-off parasitics.
