..
   ============================================================================
   r28_power_20.rst: power of release 2.0 by class
   ============================================================================

====================================
r28: power of release 2.0 by class
====================================

r28 builds nothing. It reads the power reports that r27's ``make signoff`` at
34fe51c left in its sign-off folder for all six levels, and splits each
level's power figure into classes, so that release 2.1, which gates every
SRAM clock pin by its enable, can be compared with release 2.0 class by
class. Every figure is sign-off's workload power at TT in mode ``func``,
with the workload run at the grade's period.

What was run
============

``make power-classes`` was run with ``POWER_SIGNOFF`` set to r27's sign-off
folder and ``POWER_CONFIG_ROOT`` set to the sign-off configurations of
34fe51c, exported from git. Their ``[power]`` sections are the same as
those of the current commit. The six levels took 6 s. ``make
power-classes-bad`` on the same folder stopped on both of its cut copies of
the slice's ``instances.tsv``, as expected.

The check takes each level's instance power as sign-off wrote it, with the
workload's activity, and adds the SRAM power that sign-off adds on top of
Liberty: the specification's 3 mW per window SRAM and 1 mW per staging SRAM
at 1000 MHz, 3.6 and 1.2 mW at 1200 MHz, as the configurations state them.
The top adds each partition at its own run's power, as sign-off does. At
every level the classes summed to sign-off's ``power_mw`` within 0.001 mW.
Sign-off's power check of the slice at 1200 MHz reads:

.. code-block:: text

   63.68 mW on the run test=workload, mode func, corner TT
   the workload test=workload runs clk at 0.834 ns, and the mode func signs it off at 0.833 ns
   the power of fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

and the check's own lines for the same level:

.. code-block:: text

   sum 63.676 mW, sign-off's power_mw 63.676 mW
   own clock tree and SRAM gates with leakage 1.006 mW, sign-off's clock_power_mw 1.006 mW

Classes
=======

SRAM is the Liberty power of the SRAM macros and SRAM adder the power that
sign-off adds to them. The clock tree holds every cell on whose output
sign-off's clock step finds a clock, which takes in the register clock
gates. Leakage is a column of its own for every class, so the other columns
are internal and switching power alone. With their leakage, the clock tree
and the flops of each level's own cells equal sign-off's clock and
sequential figures at all six levels. The check prints the first
comparison, and the second was summed once for this record. The top's row
counts its own cells, four slices and the prefetcher.

The 1200 MHz grade, in mW:

=======================  ======  =======  =====  =====  =====  =====  =======  ======
Level                    SRAM    SRAM     SRAM   Flops  Clock  Logic  Leakage  Total
                                 adder    gates         tree
=======================  ======  =======  =====  =====  =====  =====  =======  ======
pwe_slice_1200           25.81   28.80    0.00   1.16   1.00   5.82   1.10     63.68
pwe_prefetch_1200        52.25   9.60     0.00   8.97   2.63   3.26   1.08     77.79
pwe_top_1200, own cells  0.00    0.00     0.00   0.87   0.69   0.66   0.01     2.22
pwe_top_1200             155.50  124.80   0.00   14.46  7.30   27.18  5.47     334.71
=======================  ======  =======  =====  =====  =====  =====  =======  ======

The 1000 MHz grade, in mW:

=======================  ======  =======  =====  =====  =====  =====  =======  ======
Level                    SRAM    SRAM     SRAM   Flops  Clock  Logic  Leakage  Total
                                 adder    gates         tree
=======================  ======  =======  =====  =====  =====  =====  =======  ======
pwe_slice                21.53   24.00    0.00   0.96   0.83   4.87   1.10     53.29
pwe_prefetch             43.58   8.00     0.00   7.50   2.20   2.73   1.08     65.09
pwe_top, own cells       0.00    0.00     0.00   0.73   0.57   0.55   0.01     1.86
pwe_top                  129.69  104.00   0.00   12.09  6.10   22.76  5.47     280.10
=======================  ======  =======  =====  =====  =====  =====  =======  ======

Of the leakage, the SRAMs hold 1.03 mW in each partition, so their Liberty
power with leakage is 26.84 mW in the slice and 53.28 mW in the prefetcher
at 1200 MHz, and 22.56 and 44.61 mW at 1000 MHz.

SRAM enables
============

The duty is the share of the workload's time that the enable is high, which
for an enable launched by the clock is the share of cycles. The even and odd
window SRAM of each core share their duty. Every SRAM clock pin toggles at
the clock's own rate in both grades.

=============================  =================  ============
SRAMs                          1200 MHz           1000 MHz
=============================  =================  ============
Window, core 0, ``ce_in``      5.58%              5.62%
Window, core 1, ``ce_in``      6.28%              6.32%
Window, core 2, ``ce_in``      6.14%              6.17%
Window, core 3, ``ce_in``      6.04%              6.08%
Staging, ``ren_in``            85.69%             86.18%
Staging, ``wen_in``            85.69%             86.18%
Clock pins, share of clk       100%               100%
=============================  =================  ============

Where the power goes
====================

The SRAMs, with their leakage and the adder, take 85% of the top's power at
both grades, and the adder alone takes 37%. The SRAMs' Liberty views charge
1.345 pJ on every edge of a clock pin, whatever the enables do. At 1200 MHz
that is 3.23 mW per clock pin, which is all but a few microwatts of a window
SRAM's internal power and of a staging SRAM's 6.45 mW over its two pins.
The window SRAMs are enabled in about 6% of cycles, so almost all of their
clock pin power is spent on idle cycles. The staging SRAMs are enabled in
86% of cycles and have little to give.

If each SRAM clock pin saw only the edges of its enabled cycles, the
Liberty power would fall by about 24.3 mW per slice and 7.4 mW in the
prefetcher at 1200 MHz, some 104 mW at the top, and by 20.2 and 6.0 mW,
some 87 mW at the top, at 1000 MHz. This is an estimate from the duties
above and leaves out the gates' own power. The adder is a fixed figure per
SRAM, so gating recovers none of it unless the specification's SRAM power
changes.

Not checked
===========

The SRAMs have typical views only, and their power is what Liberty and the
specification state, so every figure here is an estimate. Sign-off's
activity comes from a run without cell delays, so glitch power is not
counted. The recoverable power above was not measured. It waits for
release 2.1's sign-off, whose SRAM clock gates this check counts in a class
of their own. The flop and clock tree classes were compared with sign-off's
sequential and clock figures, and the other classes with nothing but the
total.
