..
   ============================================================================
   r29_sram_gates.rst: first layouts with the SRAM clock gates
   ============================================================================

===========================================================
r29: first layouts of release 2.1, with the SRAM clock gates
===========================================================

r29 built every level of the 2.1 RTL at 833 ps in one working build, from
the commits 707c6ab (RTL), 2bc8694 (synthesis) and 4591bbb (clock tree), and
ran every sign-off level on it without ``--record``, then the own checks. It
decided that the gates need no fix beyond their cell and the tree step: the
enables keep their slack, the SRAM pins land at the registers' mean, and the
power goals are met at all six levels.

Change
======

Each SRAM wrapper gates its SRAM's clock pins by the SRAM's own enables
(``ce`` of the window SRAM, ``ren`` and ``wen`` of the staging SRAM) through
``pwe_sram_clock_gate``, an ``ICGx5`` sized for the pin's 25 fF. The clock
tree step takes the SRAM gates off the clock net with their SRAMs, gives
them the SLVT ``ICGx5``, leaves them out of the slice's swap of the
register gates to ``ICGx1``, hangs each on the parent of the nearest
ungated leaf at its SRAM's clock pin, and moves it up the tree while the
SRAM pin comes nearer the registers' mean.

Enable class
============

The gate enables were measured before any fix, at placement with ideal
clocks and after the tree, with ``make sram-gates-LEVEL`` at SS. At
placement the figure is the slack to the gate's enable less the gate's
delay, since the tree clocks the gate that much ahead of its SRAM. The
ideal clock's slew makes that delay 72 ps in the slice and 134 ps in the
prefetcher, against 43 to 48 ps after the tree, so the placement figures are
on the low side. The worst gate of each level is listed below, with the
plan's estimate of about +25 ps for the worst window gate.

==========  ==============================================  ==========  ===========
Level       Worst gate                                      Placement   After tree
==========  ==============================================  ==========  ===========
Slice       ``u_core0.u_sram_odd.u_gate``                   +115.7 ps   +41.1 ps
Prefetcher  ``u_staging.g_sram[7].u_sram.u_gate_read``      +161.8 ps   +169.0 ps
==========  ==============================================  ==========  ===========

The slice's eight gates after the tree read as follows (clock arrival at the
gate and at the SRAM pin, from the clock port):

.. code-block:: text

   gate                                 SRAM pin     clock     SRAM    delay     slew   enable
   u_core0.u_sram_even.u_gate.u_icg     clk          190.6    237.8     43.5     44.4     43.5
   u_core0.u_sram_odd.u_gate.u_icg      clk          191.1    238.5     43.6     44.4     41.1
   u_core1.u_sram_even.u_gate.u_icg     clk          196.3    249.2     48.1     46.1    145.7
   u_core1.u_sram_odd.u_gate.u_icg      clk          196.8    249.2     48.4     45.4    142.9
   u_core2.u_sram_even.u_gate.u_icg     clk          187.2    234.4     43.6     44.2    171.4
   u_core2.u_sram_odd.u_gate.u_icg      clk          182.6    229.8     43.6     44.3    159.0
   u_core3.u_sram_even.u_gate.u_icg     clk          195.9    248.7     48.1     45.9     82.9
   u_core3.u_sram_odd.u_gate.u_icg      clk          196.4    248.7     48.4     45.2     80.6

Every enable keeps more than the plan's estimate, so the gates take the
SRAMs' own enables and the wider enable of the same cycle was not needed.
After repair and routing the worst enable slack is +161.4 ps in the slice
and +210.3 ps in the prefetcher.

Tree
====

The trees met their windows at the first build, with the builder's own
clusters. The SRAM pins landed 5.5 ps under to 13.1 ps over the registers'
mean in the slice, against 14.8 ps under to 18.9 ps over for r27's
buffers, and 15.6 to 29.6 ps over it in
the prefetcher, about 7 ps later than r27's. Flat insertion, counting every
SRAM clock pin, was 482.0 to 524.6 ps with 42.6 ps of skew at SS and 314.1
to 364.2 ps with 50.1 ps at FF. The latest sink at SS is a staging SRAM's
``rclk``.

Sign-off
========

Every level passed every check but ``record``, which held the power and
wire length against r27's recorded figures, and ``levels`` at the tops,
which follows the partitions' verdicts. That is expected before a run with
``--record``. The power check of the slice at 1200 MHz reads:

.. code-block:: text

   FAIL  record       14 of 15 items passed, 0 s
           fail power_mw: 39.385, recorded as 63.676 (within 1.27)

==================  =========  ========  ==========  ======
Level               Setup      Hold      Power       Goal
==================  =========  ========  ==========  ======
pwe_slice_1200      +12.0 ps   +4.3 ps   39.4 mW     44 mW
pwe_prefetch_1200   +6.3 ps    +2.5 ps   69.8 mW     74 mW
pwe_top_1200        +40.1 ps   +2.4 ps   229.6 mW    245 mW
pwe_slice           +7.8 ps    +4.3 ps   33.0 mW     37 mW
pwe_prefetch        +1.2 ps    +2.5 ps   58.7 mW     62 mW
pwe_top             +207.1 ps  +2.4 ps   192.7 mW    205 mW
==================  =========  ========  ==========  ======

The own checks passed at both periods: scan shift through 42 chains, the
four-state check of the RTL and the netlists, the SLVT share, flat timing
(+34.1 ps setup at 833 ps, hold +5.3 ps at FF), the budgets (27 of 27
groups at 833 ps), fill bandwidth, the latency on the routed netlists and
the routed floorplan check (52.97% and 54.64%).

Left open
=========

The prefetcher's setup at 1000 ps, +1.2 ps, is 4.1 ps less than r27's, and
its hold, +2.5 ps, 4.9 ps less. Both are met and were left as built, since
no change of the layout's inputs was justified by a miss. The release run
r31 rebuilt the same layouts from a clean checkout.
