..
   ============================================================================
   r23_top_hold.rst: the top's last hold stage, make signoff at efb358a
   ============================================================================

==========================================================
r23: the top's last hold stage, make signoff at efb358a
==========================================================

r22 left both tops 4.9 ps short of hold at FF on five ends, the handler
``cmd_valid`` inputs of slice 3. This run records the cause, the fix, and
``make signoff`` from a fresh clone of efb358a with an empty build folder.

Cause
=====

The top repairs hold at FF on the extracted wires (``eco_hold``, 12 ps of
margin) and then setup, slew and hold at SS (``eco``). On the routed top of
r22's commit, rebuilt unchanged, the path from ``core12_cmd_valid`` into
``u_slice3/core0_cmd_valid`` read as below at FF, in the flow's own timing of
the saved stages.

=============  ===============================================  ===========
Stage          Cells ahead of the slice pin                     Hold at FF
=============  ===============================================  ===========
``eco_hold``   input buffer and three ``HB1xp67`` delay cells   +15.0 ps
``eco``        input buffer and three ``BUFx6f``                -7.0 ps
=============  ===============================================  ===========

The repair at SS met setup on these paths by sizing the hold cells up to fast
buffers, and nothing repaired hold at FF afterwards. Sign-off read the same
ends at -4.9 ps, 2 ps better than the flow.

Fix
===

A stage ``hold_last`` now follows ``eco`` at the top alone: hold repair at FF
once more, of the ends that miss hold, with 8 ps of margin (f684c8f). Its
first version padded with delay cells: ``HB1xp67`` cells driving the slice
and prefetcher pins (3 to 7 fF) took 53 to 95 ps at SS for about 10 ps at FF,
and the top's setup at SS went from +47.5 to -12.7 ps (``pb_req_ready``
-12.7 ps, slice 2's and slice 0's ``core0_cmd_valid`` -8.2 and -7.8 ps).
That stage now pads with buffers of x4 and up, which drive the pins: setup at
SS came out at +19.5 ps and the padded ends at 5.9 to 15.0 ps of hold at FF
in the flow.

Two other changes went into the same commit range. The scan plan now
balances the chains of one clock within one flop (ef5ab41): the prefetcher's
chains went from 533 to 537 flops to 535 and 536. The fill bandwidth check
accepts the grade's period as the bench applies it in whole-ps half periods,
834 ps for 833 (bf417e4), which r22's check had refused.

Verdicts
========

``make signoff`` took 72 minutes, beside r24's run, which started 15 minutes later. Setup and
hold are sign-off's worst over both modes and all corners.

==================  ============  =========  ========  ========  =========
Level               Verdict       Setup      Hold      IR drop   Power
==================  ============  =========  ========  ========  =========
pwe_slice_1200      SIGNOFF PASS  +16.9 ps   +4.5 ps   0.61%     63.2 mW
pwe_prefetch_1200   SIGNOFF PASS  +2.5 ps    +5.7 ps   0.69%     78.2 mW
pwe_top_1200        SIGNOFF PASS  +24.5 ps   +2.4 ps   1.44%     333.3 mW
pwe_slice           SIGNOFF PASS  +11.5 ps   +4.5 ps   0.51%     52.9 mW
pwe_prefetch        SIGNOFF PASS  +5.8 ps    +5.7 ps   0.58%     65.4 mW
pwe_top             SIGNOFF PASS  +191.5 ps  +2.4 ps   1.21%     278.9 mW
==================  ============  =========  ========  ========  =========

Every own check passed but the budgets: flat timing with sign-off's
parasitics (setup +5.6 ps at 833 ps and +172.6 ps at 1000 ps at SS, hold
+3.5 ps func and +2.6 ps shift at FF), insertion 467.7 to 517.6 ps and skew
49.9 ps at SS, 48.1 ps at FF, SLVT 11.83%, scan shift of all 42 chains, the
four-state check, latency 3, 3, 4, 4 and 2, 2, 3, 3 cycles on the RTL and the
routed netlists, fill bandwidth 60.19 GB/s at 1 ns and 72.34 GB/s at
0.834 ns, the routed floorplan and scan check of every level, and the proof
against release 1.2 with its bad case failing.

The budgets check missed 7 of 27 groups at 833 ps and 1 at 1000 ps:

.. code-block:: text

   budgets 1000: miss: pwe_prefetch func Packet buffer, ready (input): flat 555.7 ps at u_prefetch/pb_req_ready against a budget of 505 ps, margin -50.7 ps
   budgets 1200: miss: pwe_slice func Handler cores, valid (input): flat 604.2 ps at u_slice3/core0_cmd_valid against a budget of 580 ps, margin -24.2 ps
   budgets 1200: miss: pwe_slice func Handler cores, data (input): flat 593.0 ps at u_slice3/core1_cmd_data[20] against a budget of 575 ps, margin -18.0 ps
   budgets 1200: miss: pwe_slice func Fill, east (output): flat 333.2 ps at u_slice0/fill_out_valid against a budget of 310 ps, margin -23.2 ps
   budgets 1200: miss: pwe_slice func Return, east (input): flat 338.3 ps at u_slice0/ret_in_core[2] against a budget of 335 ps, margin -3.3 ps
   budgets 1200: miss: pwe_slice func Return, west, lanes 1 to 3 (output): flat 319.9 ps at u_slice1/ret_out_credit[8] against a budget of 305 ps, margin -14.9 ps
   budgets 1200: miss: pwe_prefetch func Packet buffer, ready (input): flat 555.7 ps at u_prefetch/pb_req_ready against a budget of 545 ps, margin -10.7 ps
   budgets 1200: miss: pwe_prefetch func Control (input): flat 174.5 ps at u_prefetch/rst_n against a budget of 170 ps, margin -4.5 ps

The hold cells that the last stage adds ahead of the handler and
``pb_req_ready`` inputs lengthen those paths at SS beyond the input budgets,
while the whole flat paths still meet setup (+5.6 ps at the handler inputs).
r24 takes up the prefetcher's groups and the 1000 MHz column.

What was not run
================

``signoff run --release`` and ``make handoff`` were not run on this build;
r24's layouts superseded it.
