..
   ============================================================================
   r35_signoff.rst: make signoff at 8120d93, five budgets missed
   ============================================================================

=========================================================================
r35: make signoff at 8120d93, the load port held and five budgets missed
=========================================================================

``make signoff`` was run once in a fresh clone of 8120d93 beside the lock,
with an empty build folder. It took 70 min 35 s and ended with exit status 2.
The RTL holds ``ld_data`` through a core reset, and the slice's return lane
gate is clocked from above its leaf buffer. The prefetcher's layout came out
byte for byte as r33's, since nothing that it reads changed.

Verdicts
========

Every level gave SIGNOFF PASS, as listed below, with setup and hold the
worst over both modes and all corners.

==================  ============  =========  ========  =========  ========
Level               Verdict       Setup      Hold      Power      IR drop
==================  ============  =========  ========  =========  ========
pwe_slice_1200      SIGNOFF PASS  +8.8 ps    +5.8 ps   38.9 mW    0.65%
pwe_prefetch_1200   SIGNOFF PASS  +2.5 ps    +1.0 ps   69.8 mW    0.62%
pwe_top_1200        SIGNOFF PASS  +40.3 ps   +2.8 ps   227.8 mW   1.28%
pwe_slice           SIGNOFF PASS  +10.6 ps   +5.8 ps   32.6 mW    0.54%
pwe_prefetch        SIGNOFF PASS  +6.6 ps    +1.0 ps   58.6 mW    0.52%
pwe_top             SIGNOFF PASS  +207.3 ps  +2.8 ps   191.1 mW   1.08%
==================  ============  =========  ========  =========  ========

The slice's drop at 1200 MHz fell from 0.79% (r33) to 0.65%, at the same
clock buffer. At ``pwe_top_1200`` sign-off's mutant draw of this RTL caught
30 of 30 mutants, 20 of 20 in control logic, by the locked testbench alone.

Own checks
==========

Flat timing passed at both grades (setup +24.7 ps at SS and hold +1.1 ps at
FF, 833 ps), as did insertion and skew (473.7 to 524.6 ps, skew 51.0 ps at
SS), the SLVT share (13.19%), scan shift, the four-state check, the benches
and the proofs. Lane 0 of the prefetcher's return inputs, which r33 missed at
143.2 ps, read 123.0 ps against its 140 ps budget. The budgets check at 833
ps missed five other groups:

.. code-block:: text

   budgets 1200: miss: pwe_slice func Handler cores, ready and valid (output): flat 522.9 ps at u_slice2/core3_cmd_ready against a budget of 515 ps, margin -7.9 ps
   budgets 1200: miss: pwe_slice func Handler cores, load data (output): flat 533.2 ps at u_slice2/core1_ld_data[121] against a budget of 525 ps, margin -8.2 ps
   budgets 1200: miss: pwe_slice func Control (input): flat 126.7 ps at u_slice3/rst_n against a budget of 100 ps, margin -26.7 ps
   budgets 1200: miss: pwe_prefetch func Control (input): flat 187.2 ps at u_prefetch/cfg_limit[6] against a budget of 180 ps, margin -7.2 ps
   budgets 1200: miss: pwe_prefetch func Scan (input): flat 308.7 ps at u_prefetch/scan_in[5] against a budget of 305 ps, margin -3.7 ps

Cause
=====

With the return lane gate moved up, the slice's tree builder kept its own
clusters, and the slice's view put its registers 192.9 ps below the clock
pin, against 203.5 ps in r33. The top's taps moved to level them, and its
global route repair, against the budget views, came out different: it
chased the hub's status inputs, sized 2,319 cells down and ended with 2,163
failing ends (845 in r33). It left every handler output buffer at the
smallest buffer, HB1xp67 (58 to 62 ps at 95 ps slew, where r33's repair had
sized them to BUFx2), and put a BUFx6f behind slice 3's reset register. The
ECO at SS then ended at -26.4 ps with 2,153 ends failing on the budget views.

=============================================  =========  =========
Flat figure at 833 ps                          r33        r35
=============================================  =========  =========
Prefetcher return lane 0 (budget 140 ps)       143.2 ps   123.0 ps
Slice ready and valid outputs (515 ps)         497.2 ps   522.9 ps
Slice ``rst_n`` (100 ps)                       97.0 ps    126.7 ps
=============================================  =========  =========

Fix
===

The top's output ports take BUFx4f, the ECO's FF session removes the buffers
behind the slice reset registers, and a threshold-swap stage takes seven
cells of the prefetcher's scan inputs 5 and 6 and slice 3's reset inverter
to SLVT (c86e047). On r35's partitions the flat run then met all 28 budgets
at 833 ps, and r36 ran sign-off on that commit.
