..
   ============================================================================
   r26_signoff.rst: make signoff at b5d49f6, the slice's utilization over
   ============================================================================

===================================================================
r26: make signoff at b5d49f6, and the slice's routed utilization
===================================================================

``make signoff`` was run once in a fresh clone of b5d49f6 (r25's last step)
with an empty build folder. It took 57 minutes. The slice's routed DEF came
out byte for byte equal to that of r25's step G.

Verdicts
========

==================  ============  =========  ========
Level               Verdict       Setup      Hold
==================  ============  =========  ========
pwe_slice_1200      SIGNOFF PASS  +6.9 ps    +7.2 ps
pwe_prefetch_1200   SIGNOFF PASS  +7.8 ps    +7.4 ps
pwe_top_1200        SIGNOFF PASS  +57.5 ps   +3.7 ps
pwe_slice           SIGNOFF PASS  +11.7 ps   +7.2 ps
pwe_prefetch        SIGNOFF PASS  +5.3 ps    +7.4 ps
pwe_top             SIGNOFF PASS  +224.5 ps  +3.7 ps
==================  ============  =========  ========

Own checks
==========

Every own check passed but one. The budgets check met 27 of 27 groups and
the 3 drops at both grades, on sign-off's parasitics (least margin at 833 ps
7.4 ps, the prefetcher's scan inputs; drops 0.48%, 0.64% and 1.44% at
1200 MHz). Flat timing at 833 ps read setup +45.3 ps
at SS and hold +7.4 ps (func) and +6.5 ps (shift) at FF; flat insertion
467.5 to 523.1 ps at SS (skew 55.6 ps) and 314.4 to 367.8 ps at FF (53.3
ps); SLVT 15.98% of the engine's cells (the slice 17.63%, the top 21.07%).

The routed floorplan check failed on the slice:

.. code-block:: text

   note: utilization 53.15 % of 28455.5 um2
   FAIL routed utilization 53.15 %, target 52 % within 1.0
   floorplan check pwe_slice: FAIL, 1 faults

r24's slice had 52.77%. The slice's cells took 108 um2 more than r24's
(2,591.8 against 2,483.8 um2), of which the 661 ``BUFx12f`` SLVT port
buffers on the fill and return inputs took 110 um2 over the ``BUFx4f`` LVT
ones (0.262 against 0.117 um2 each).

After r26
=========

Three slice variants were laid out in build folders of their own, seeded
with r26's layouts, and judged by the routed floorplan check and the slice's
own timing:

==============================================  ===========  ==========================================
Port buffers of the feedthrough inputs          Utilization  Result
==============================================  ===========  ==========================================
``BUFx6f`` SLVT on fill and return              n/a          The slice's clock tree came out at 160.3
                                                             to 205.0 ps, under its window; stopped
``BUFx4f`` SLVT on fill and return              52.85%       Feedthroughs 120.3 and 113.0 ps; the top
                                                             laid out again, 1 budget group missed
                                                             (return lanes 1 to 3 out, -1.9 ps)
``BUFx12f`` SLVT on return alone, ``BUFx4f``    52.96%       Feedthroughs 115.2 and 101.6 ps; with the
LVT on fill; fill in 305, return 315 and 345                 top laid out again, 27 of 27 groups met
ps (34fe51c)                                                 on the layouts' own extraction
==============================================  ===========  ==========================================

The last variant was also laid out with a layout margin of 5 ps in place of
10 ps on the feedthrough outputs (52.94%, tree 186.7 to 213.0 ps); it was
not carried further. 34fe51c holds the third row, and r27 built it from a
clean checkout.
