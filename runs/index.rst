..
   ============================================================================
   index.rst: table of layout and synthesis runs
   ============================================================================

=================
Allanite-PWE Runs
=================

.. sectnum::
   :suffix: .

Run table
=========

Every run that reached a result is listed below with the stage it reached and
its figures. Setup figures are at SS with 5% OCV and the specified
uncertainty. Hold before the clock tree is read with ideal clocks. Overflow
is the global placement density overflow until global routing exists. DRC is
the router's marker count (at sign-off, the sign-off routing check's), and
area is the core area. The r06 rows are the flow's own figures at SS on its
own extraction, which reads setup some 20 ps worse than sign-off. Sign-off slack is the worst over modes and corners.
The rows "sign-off 833" are the 1200 MHz levels of a run; its 1000 MHz levels
are in its record.

===  ========  ==========  ============  =======  ======  =======  ========  =====  ==========
Run  Commit    Level       Stage         WNS, ps  TNS     Hold,    Overflow  DRC    Area, um2
                                                          ps
===  ========  ==========  ============  =======  ======  =======  ========  =====  ==========
r01  f5fda5c   slice       synthesis     -100     -4242   n/a      n/a       n/a    13,924
r01  f5fda5c   prefetcher  synthesis     -245     -4180   n/a      n/a       n/a    3,966
r01  f5fda5c   top         synthesis     +46      0       n/a      n/a       n/a    359
r02  308813b   slice       placement     +12.3    0       +25.4    0.10      n/a    28,013
r02  308813b   prefetcher  placement     +7.0     0       -8.9     n/a       n/a    8,266
r02  308813b   top         placement     +50.1    0       +27.7    n/a       n/a    147,819
r03  1f579bb   slice       sign-off      +32.5    0       -17.2    0         18     28,013
r03  1f579bb   prefetcher  sign-off      n/a      n/a     -19.3    0         34     8,266
r03  1f579bb   top         sign-off      +114.7   0       -33.0    0         7,376  147,819
r05  7187f1a   slice       sign-off      +31.8    0       +10.6    0         0      28,013
r05  7187f1a   prefetcher  sign-off      +3.2     0       +5.1     0         0      8,266
r05  7187f1a   top         sign-off      +22.3    0       -52.1    0         0      147,819
r06  93f1a4b   slice       routed        +18.1    0       +27.1    0         0      28,456
r06  93f1a4b   prefetcher  routed        -4.5     -105    +4.8     0         0      8,986
r06  93f1a4b   top         routed        -2.7     -3      +24.2    0         15     150,426
r07  837d84f   slice       sign-off      +36.3    0       +9.5     0         0      28,456
r07  837d84f   prefetcher  sign-off      +7.5     0       +2.9     0         0      8,986
r07  837d84f   top         sign-off      -19.2    -47     +8.3     0         409    150,426
r08  869662f   slice       sign-off      +32.0    0       +8.1     0         0      28,456
r08  869662f   prefetcher  sign-off      +7.5     0       +2.9     0         0      8,986
r08  869662f   top         sign-off      +69.6    0       +8.5     0         0      150,426
r09  08a7126   slice       sign-off      +23.2    0       +10.1    0         0      28,456
r09  08a7126   prefetcher  sign-off      n/a      n/a     n/a      0         0      8,986
r09  08a7126   top         sign-off      n/a      n/a     -0.5     0         0      150,426
r10  f607e3f   slice       sign-off      +26.1    0       +10.7    0         0      28,456
r10  f607e3f   prefetcher  sign-off      +10.5    0       +8.2     0         0      8,986
r10  f607e3f   top         sign-off      +73.3    0       +8.4     0         0      150,426
r11  9157eac   slice       sign-off      +20.4    0       +6.0     0         0      28,456
r11  9157eac   prefetcher  sign-off      +24.2    0       +6.2     0         0      8,986
r11  9157eac   top         sign-off      +15.3    0       -11.5    0         0      150,426
r12  c2618ec   slice       sign-off      +19.6    0       +6.5     0         0      28,456
r12  c2618ec   prefetcher  sign-off      +24.2    0       +6.2     0         0      8,986
r12  c2618ec   top         sign-off      +66.5    0       +6.4     0         0      150,426
r13  18e0568   top         routed        +116.4   0       +44.5    0         45     150,426
r14  18e0568   slice       routed        +5.5     0       +3.7     0         0      28,456
r14  18e0568   prefetcher  routed        -28.5    -242    +14.7    0         0      8,986
r14  18e0568   top         routed        +57.2    0       +15.7    0         48     150,426
r15  a0b0cf5   slice       sign-off      +19.6    0       +6.5     0         0      28,456
r15  a0b0cf5   prefetcher  sign-off      +24.2    0       +6.2     0         0      8,986
r15  a0b0cf5   top         sign-off      +116.2   0       +5.3     0         0      150,426
r16  2fb1d41   slice ECO   sign-off      +19.5    0       +6.3     0         0      28,456
r16  2fb1d41   top ECO     sign-off      +116.2   0       +5.3     0         0      150,426
r17  e4b7981   slice ECO   sign-off      +19.5    0       +6.3     0         0      28,456
r18  84fbe6f   slice       sign-off      +19.6    0       +6.5     0         0      28,456
r18  84fbe6f   prefetcher  sign-off      +24.2    0       +6.2     0         0      8,986
r18  84fbe6f   top         sign-off      +116.2   0       +5.3     0         0      150,426
r18  84fbe6f   slice ECO   sign-off      +19.5    0       +6.3     0         0      28,456
r18  84fbe6f   top ECO     sign-off      +116.2   0       +5.3     0         0      150,426
r19  3f5f21f   slice       routed        +3.1     0       +25.8    0         0      28,456
r19  3f5f21f   prefetcher  routed        -3.9     n/a     +17.9    0         0      9,009
r19  3f5f21f   top         routed        -35.7    -36     +22.4    0         62     150,426
r19  3f5f21f   flat        routed        -56.3    n/a     -3.8     n/a       n/a    n/a
r22  e2ba677   slice       sign-off 833  +16.9    0       +4.5     0         0      28,456
r22  e2ba677   prefetcher  sign-off 833  +3.7     0       +0.7     0         0      8,986
r22  e2ba677   top         sign-off 833  +45.0    0       -4.9     0         0      150,426
r23  efb358a   slice       sign-off 833  +16.9    0       +4.5     0         0      28,456
r23  efb358a   prefetcher  sign-off 833  +2.5     0       +5.7     0         0      8,986
r23  efb358a   top         sign-off 833  +24.5    0       +2.4     0         0      150,426
r24  8936873   slice       sign-off 833  +16.9    0       +4.5     0         0      28,456
r24  8936873   prefetcher  sign-off 833  +7.8     0       +7.4     0         0      8,986
r24  8936873   top         sign-off 833  +24.9    0       +2.5     0         0      150,426
r26  b5d49f6   slice       sign-off 833  +6.9     0       +7.2     0         0      28,456
r26  b5d49f6   prefetcher  sign-off 833  +7.8     0       +7.4     0         0      8,986
r26  b5d49f6   top         sign-off 833  +57.5    0       +3.7     0         0      150,426
r27  34fe51c   slice       sign-off 833  +16.8    0       +6.0     0         0      28,456
r27  34fe51c   prefetcher  sign-off 833  +7.8     0       +7.4     0         0      8,986
r27  34fe51c   top         sign-off 833  +56.5    0       +3.0     0         0      150,426
r28  34fe51c   slice       power         n/a      n/a     n/a      n/a       n/a    n/a
r28  34fe51c   prefetcher  power         n/a      n/a     n/a      n/a       n/a    n/a
r28  34fe51c   top         power         n/a      n/a     n/a      n/a       n/a    n/a
r29  4591bbb   slice       sign-off 833  +12.0    0       +4.3     0         0      28,456
r29  4591bbb   prefetcher  sign-off 833  +6.3     0       +2.5     0         0      8,986
r29  4591bbb   top         sign-off 833  +40.1    0       +2.4     0         0      150,426
r31  2be1d26   slice       sign-off 833  +12.0    0       +4.3     0         0      28,456
r31  2be1d26   prefetcher  sign-off 833  +6.3     0       +2.5     0         0      8,986
r31  2be1d26   top         sign-off 833  +40.1    0       +2.4     0         0      150,426
r33  31d024c   slice       sign-off 833  +4.2     0       +4.2     0         0      28,456
r33  31d024c   prefetcher  sign-off 833  +2.5     0       +1.0     0         0      8,986
r33  31d024c   top         sign-off 833  +66.4    0       +3.0     0         0      150,426
r35  8120d93   slice       sign-off 833  +8.8     0       +5.8     0         0      28,456
r35  8120d93   prefetcher  sign-off 833  +2.5     0       +1.0     0         0      8,986
r35  8120d93   top         sign-off 833  +40.3    0       +2.8     0         0      150,426
r36  c86e047   slice       sign-off 833  +8.8     0       +5.8     0         0      28,456
r36  c86e047   prefetcher  sign-off 833  +2.5     0       +1.0     0         0      8,986
r36  c86e047   top         sign-off 833  +43.2    0       +2.5     0         0      150,426
===  ========  ==========  ============  =======  ======  =======  ========  =====  ==========

The r28 rows read r27's sign-off reports for power alone, at both grades, and
its figures are in its record.

The r19 rows are the flow's own figures at 833 ps on its own extraction, and
the flat row the flat timing of both levels (setup at SS, hold at FF). The ECO rows are release 1.2's levels (``pwe_slice_eco1`` and
``pwe_top_eco1``), whose area is release 1.1's; r16 was run on r15's build at 2fb1d41,
and the r17 top's run did not reach a result. The r13 and r14 rows are the flow's own figures at SS on its own extraction,
the top's on the partitions' extracted views; r14 held the plan's budgets in
place of the table. The top's router ends with 44 to 48 markers of its own
rules in every build (r12: 44), where sign-off's DRC and routing checks of
r12 passed.

Of r09, only the figures that its record names were kept: the prefetcher
failed its port skew and the top its shift-mode hold at FF, and the other
slack figures of those two levels were not written down before the build
folder was removed.

Synthesis slack is the synthesis tool's own estimate with ideal clocks and
wires by fan-out alone, before any repair, so it is not comparable with the
placed figures. Synthesis area counts standard cells and macros.

Records
=======

The runs that decided something have a record each:

* `r01 <r01_first_synthesis.rst>`_: first synthesis at full size, cell counts
  and the aligner lane count.
* `r02 <r02_first_placement.rst>`_: first placement of the partitions and the
  top on the designed floorplan.
* `r03 <r03_first_signoff.rst>`_: first whole sign-off of every level.
* `r04 <r04_closure.rst>`_: closure of the first sign-off's layout misses.
* `r05 <r05_signoff.rst>`_: whole sign-off of the closed layouts, SIGNOFF
  PASS on both partitions.
* `r06 <r06_reshape.rst>`_: the 4:1 outline, partitions sized on their routed
  content, the growth after placement by class, and closure fixes.
* `r07 <r07_signoff.rst>`_: ``make signoff`` from a clean checkout, with a
  second build from empty giving the same layouts; SIGNOFF PASS on both
  partitions, the top failing.
* `r08 <r08_signoff.rst>`_: ``make signoff`` from a clean checkout at
  869662f, SIGNOFF PASS on every level, the worst flat paths by class, and
  the release runs.
* `r09 <r09_budgets.rst>`_: the first round of port budgets derived from the
  flat run; the prefetcher's port skew and the top's shift-mode hold fixed.
* `r10 <r10_budgets.rst>`_: the second round of port budgets, SIGNOFF PASS
  at every level, the slice's routed utilization over its target and three
  budget groups missed.
* `r11 <r11_budgets.rst>`_: the third round of port budgets; the slice's
  clock tree out of its target, the top's hold and the flat run failing.
* `r12 <r12_signoff.rst>`_: ``make signoff`` from a clean checkout at
  c2618ec, SIGNOFF PASS on every level, every own check but the budgets
  passing, the worst flat paths by class, and the release runs.
* `r13 <r13_budget_views.rst>`_: the top built to the partition port
  budgets on budget views, every budget group met, and the hold cells that
  the top keeps from the wires into the partitions.
* `r14 <r14_plan_budgets.rst>`_: both levels built to the plan's budgets,
  the least share of a port path that the top reaches, and the budget table
  kept.
* `r15 <r15_release.rst>`_: release 1.1, ``make signoff`` from a clean
  checkout of its own commit a0b0cf5, SIGNOFF PASS and every own check
  passing, and the release runs.
* `r16 <r16_eco1_stage.rst>`_: ECO 1 on release 1.1's routed slice, the
  changed registers, the patch, its sign-off, and the attempts that failed.
* `r17 <r17_signoff.rst>`_: ``make signoff`` at e4b7981, release 1.2's top
  left unstreamed.
* `r18 <r18_release.rst>`_: release 1.2, ``make signoff`` from a clean
  checkout of its own commit 84fbe6f, and the release runs.
* `r20 <r20_top_clock.rst>`_ and `r21 <r21_budgets_833.rst>`_: the top's clock
  and SLVT share, the ready's restructuring and the 1200 MHz budget column.
* `r22 <r22_release.rst>`_: ``make signoff`` of release 2.0 at e2ba677, the
  partitions signed off at both grades, both tops 4.9 ps short of hold.
* `r23 <r23_top_hold.rst>`_: the top's last hold stage at FF, with buffers
  that drive the partition pins; ``make signoff`` at efb358a, SIGNOFF PASS
  at all six levels, 7 budget groups missed at 833 ps and 1 at 1000 ps.
* `r24 <r24_release.rst>`_: ``make signoff`` of the release 2.0 candidate at
  8936873, SIGNOFF PASS at all six levels, every own check passing but 5 of
  the slice's budget groups at 833 ps, and the release runs.
* `r25 <r25_budgets_833.rst>`_: the slice's SLVT command gates and
  feedthrough port buffers, the top's SLVT hold cells and the slice's budget
  rows at 833 ps, in seven steps; 27 of 27 budget groups met on the layouts'
  own extraction.
* `r26 <r26_signoff.rst>`_: ``make signoff`` at b5d49f6, SIGNOFF PASS at
  all six levels and every budget met, the slice's routed utilization at
  53.15% over its target; the return inputs' SLVT port buffers alone.
* `r27 <r27_release.rst>`_: release 2.0, ``make signoff`` from a clean
  checkout at 34fe51c, SIGNOFF PASS at all six levels and every own check
  passing at both periods, the budgets at 833 ps included; the release runs
  and the hand-off.
* `r28 <r28_power_20.rst>`_: the power of release 2.0 by class at all six
  levels, read from r27's sign-off reports, and the SRAM enables' duty in
  the workload.
* `r29 <r29_sram_gates.rst>`_: the first layouts of release 2.1 with the
  SRAM clock gates, the gate enables at placement and after the tree, and
  every level signed off but for the record, with the power goals met.
* `r30 <r30_signoff.rst>`_: ``make signoff`` at 2be1d26 in a clone without
  the lock beside it, stopped after the partitions passed; its layouts
  equalled r29's.
* `r31 <r31_release.rst>`_: release 2.1, ``make signoff`` from a clean
  checkout at 2be1d26, SIGNOFF PASS at all six levels with the power goals
  met and every own check passing at both periods; ``signoff run
  --release`` passing at all six levels on its build, and the hand-off.
* `r32 <r32_reset_ports.rst>`_: the first layouts of release 2.1.1 with the
  reset-gated ports, the feedthrough from the slice's ``rst_n`` to its
  handler pins, the slice reset registers under their pins, and the
  prefetcher's two misses mended.
* `r33 <r33_release.rst>`_: release 2.1.1, ``make signoff`` from a clean
  checkout at 31d024c, SIGNOFF PASS at all six levels with the power goals
  met, and every own check passing but one partition budget.
* `r34 <r34_signoff.rst>`_: ``make signoff`` with that budget raised, whose
  prefetcher came out reshaped and failed its clock slew; stopped, and the
  budget set back.
* `r35 <r35_signoff.rst>`_: ``make signoff`` with the load port held through
  a core reset and the slice's return lane gate moved up the tree: SIGNOFF
  PASS at all six levels and lane 0 met, but five other budgets missed at
  833 ps after the top's repair came out different.
* `r36 <r36_release.rst>`_: release 2.1.2, ``make signoff`` from a clean
  checkout at c86e047 with the top's output buffers, the slice reset
  registers unbuffered and the top's threshold swaps.
* `r19 <r19_first_833.rst>`_: the folded RTL laid out at 833 ps before any
  change for the 1200 MHz grade, its failing path classes against the plan.
* `r20 <r20_top_clock.rst>`_: the top's SLVT share, the trunk's taps at FF
  and the router markers at partition pins at 833 ps, and a port register
  advance in the slice that was not kept.
