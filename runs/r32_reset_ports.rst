..
   ============================================================================
   r32_reset_ports.rst: layouts of the reset-gated ports
   ============================================================================

=====================================================
r32: layouts of release 2.1.1, with reset-gated ports
=====================================================

r32 laid out every level of the 2.1.1 RTL at 833 ps in one working build,
from the reset change (b6615bb) to the layout settings of 140da9c, and ran
``signoff run --only slack`` on the partitions between layouts, then ``make
signoff`` on the final layouts until both partitions of both grades had
passed. It was stopped before the tops, to leave the machine to r33.

Cause
=====

The RTL change gates ``coreN_cmd_ready``, ``coreN_ld_valid``,
``coreN_ld_error`` and ``pb_req_valid`` by the partition's own reset. In the
slice, ``rst_n`` enters at the middle of the south edge and must reach the
handler pins on both edges within the cycle, up to about 230 um for cores 0
and 1. With release 2.1's budgets (375 ps into the slice, 525 ps out of it)
that feedthrough had no room at all, and the slice's reset register in the
hub stood 660 um from slice 3.

The first slices, with ``rst_n`` at 150 ps and then 110 ps, left the gates
at the leaves of the reset's fanout tree. At 110 ps the path took 157 ps
inside the slice against 135.5 ps of room, and repair, working on it first,
left the fill feedthrough 32.4 ps short in the flow's own reading as well:

.. code-block:: text

   rst_n (in)                          4.8  334.0
   _13477_/Y (INVx4_ASAP7_75t_SL)     10.9  344.9
   _14418_/Y (INVx5_ASAP7_75t_SL)      9.4  354.3
   gate_cell_rst_n_1/Y (INVx8_...SL)   9.7  364.1
   rebuffer2025/Y (INVx8_...SL)       34.1  398.2
   ...
   core1_ld_error (out)                1.6  490.8
   slack (VIOLATED)                          -26.1

That slice's tree also came out at 167.3 ps, 2.7 ps under its window, where
one ``BUFx2`` at the root overshot the window's top by 0.7 ps.

Fix
===

* The gates take ``rst_n`` from an ``INVx8`` SLVT of their own on the port's
  net, which repair leaves as it is (``PLACE_GATED_PORTS``). The slice's
  tree may take ``BUFx4f`` and ``BUFx6f`` at its root after a ``BUFx2`` that
  overshoots, as the prefetcher's does.
* Budgets at 833 ps: ``rst_n`` 100 ps into the slice, and the handler ready
  and valid pins a group of their own at 515 ps out, against 525 ps for the
  load data. At 1000 ps, 150 and 580 ps. The feedthrough keeps 155.5 ps at
  833 ps and 207.5 ps at 1000 ps.
* Each slice's reset register stands in a box of its own in the south strip
  under the slice's ``rst_n`` pin, with a tap of its own on the trunk. The
  top's layout is held to the slice's reset budget less 15 ps, since slice
  3's pin first met its budget with 0.008 ps to spare.
* The prefetcher missed by 3.5 ps at 833 ps on ``ret_in_credit[9]`` to
  ``u_window.credits[18]``, behind a hold cell and an LVT port buffer, and by
  11.4 ps at 1000 ps on its fill outputs, whose registers had 100 ps to their
  pins at 1000 ps against 118 ps at 833 ps. A swap stage after the last
  repair takes that port buffer to SLVT (``flow/eco/pwe_prefetch_swaps.tsv``),
  and the fill output budget at 1000 MHz is 852 ps, the same 118 ps inside.

Results
=======

Sign-off on the final partition layouts, setup and hold over both modes and
all corners:

==================  ============================  ============================
Level               ``--only slack`` before fix   ``make signoff``, final
==================  ============================  ============================
pwe_slice_1200      +4.2 / +4.2 ps                SIGNOFF PASS
pwe_prefetch_1200   -3.5 / +1.0 ps                SIGNOFF PASS
pwe_slice           +2.4 / +4.2 ps                SIGNOFF PASS
pwe_prefetch        -11.4 / +1.0 ps               SIGNOFF PASS
==================  ============================  ============================

The top's first layout read +61.3 ps of setup and +2.7 ps of hold at 833
ps with ``--only slack``, before it was laid out again to the tighter reset
budget. Its 15 router markers are the M5 spacing markers between handler
pins and the supply fill at the die edge that every top since r20 has had.
Each level's layout took 7 to 11 minutes on 4 threads.

Not checked in r32: the tops' whole sign-off, the flat timing and budgets,
and every own check that reads the tops' parasitics. r33 ran them.
