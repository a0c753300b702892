..
   ============================================================================
   r08_signoff.rst: sign-off of every level from a clean checkout
   ============================================================================

===============================================
r08: SIGNOFF PASS at every level, from 869662f
===============================================

``make signoff`` was run once in a fresh clone of commit 869662f with an
empty build folder, as in r07: synthesis, the layout of every level to GDS
and abstracts, the bump list, whole sign-off runs with ``--record`` (both
partitions side by side, then the top) and the project's own checks. It took
42 minutes on 15 cores, with a second build beside it. Every level gave
SIGNOFF PASS.

==========  ============  =========  =========  ========  ==========  ========
Level       Verdict       Setup      Hold       IR drop   Clock       Power
==========  ============  =========  =========  ========  ==========  ========
slice       SIGNOFF PASS  +32.0 ps   +8.1 ps    0.40%     212 ps      51.8 mW
prefetcher  SIGNOFF PASS  +7.5 ps    +2.9 ps    0.73%     207 ps      65.2 mW
top         SIGNOFF PASS  +69.6 ps   +8.5 ps    1.71%     463 ps      274.3 mW
==========  ============  =========  =========  ========  ==========  ========

The same commit was built a second time from another empty folder with
``make layout-all``, and the build folder of the stage-by-stage runs came to
the same files too. The DEF, GDS, netlist, LEF and the SS, TT and FF Liberty
views of every level were equal in all three (SHA-256, first 12 digits):

.. code-block:: text

   pwe_slice     final.def 1f29611db9bf  final.gds 95ab27167882  final.v a234a5ed04bf  pwe_slice.lef d6b7feaf797b
   pwe_prefetch  final.def 884f5872e9cf  final.gds eacc4a72f23d  final.v eaefa3fafeaa  pwe_prefetch.lef cc5cb4ff6070
   pwe_top       final.def 9212dfc634ce  final.gds d721c39366e7  final.v 698b6d084aef  pwe_top.lef 3eeb9a3bd88a

Own checks
==========

On the same layouts, with sign-off's parasitics:

===========================  ================================================
Check                        Result
===========================  ================================================
Flat timing, both modes      setup +38.0 ps at SS, hold +4.5 ps at FF
Flat insertion and skew      452.4 to 529.6 ps at SS, 77.2 ps of skew
SLVT share                   9.00% of the engine's cells
Scan shift                   42 chains intact, 191 to 726 flops
Four-state check             RTL and netlists, no control output unknown
Latency, RTL and netlists    fill 3, 3, 4, 4 and credit 2, 2, 3, 3 cycles
Floorplan, routed            slice 52.49%, prefetcher 54.02%, every target met
Bus plan                     40 segments, every one meets
Budgets                      FAIL: 18 of 25 port budget groups missed
===========================  ================================================

The budgets check compares each partition port group's budget in its
constraints with the flat arrival at the partition pin, counted from the
partition's mean clock arrival. The flat paths meet, but their share outside
the partitions is larger than the budgets give it: at the slices' handler
inputs the flat arrival is 615 ps against a budget of 490 ps, because the top
pads hold on those port paths before the pin. The item is open in
signoff/pending.

Worst paths
===========

``make worst-paths`` lists the twenty worst flat paths over every path
group, setup at SS and hold at FF, in both modes. Their classes are the
packet buffer and handler ports for setup, scan shift paths for hold, and
the crossings for setup in the shift mode (bounded by their maximum delay).

.. code-block:: text

   setup, functional mode, SS (16 packet buffer ports, 4 handler ports)
   38.0 ps  packet buffer ports  top        pb_req_ready -> u_prefetch/u_scheduler.reserved[6]$_SDFF_PP0_/D
   40.8 ps  packet buffer ports  top        pb_req_ready -> u_prefetch/u_scheduler.reserved[5]$_SDFF_PP0_/D
   53.8 ps  handler ports        top        core12_cmd_valid -> u_slice3/u_core0.cmd_ready$_SDFF_PP0_/D
   61.1 ps  packet buffer ports  top        pb_req_ready -> u_prefetch/u_window.credits[12]$_SDFFE_PP0P_/D
   65.9 ps  packet buffer ports  top        pb_req_ready -> u_prefetch/u_window.credits[0]$_SDFFE_PP0P_/D
   71.2 ps  packet buffer ports  top        pb_req_ready -> u_prefetch/u_window.credits[3]$_SDFFE_PP0P_/D
   hold, functional mode, FF (20 scan)
   4.5 ps  scan                 u_prefetch u_prefetch/u_fill.fill_out_data[501]$_DFF_P_/QN -> u_prefetch/u_fill.fill_out_data[477]$_DFF_P_/SI
   4.8 ps  scan                 u_prefetch u_prefetch/u_fill.fill_out_data[354]$_DFF_P_/QN -> u_prefetch/u_fill.fill_out_data[362]$_DFF_P_/SI
   5.0 ps  scan                 u_prefetch u_prefetch/u_fill.fill_out_data[290]$_DFF_P_/QN -> u_prefetch/u_fill.fill_out_data[308]$_DFF_P_/SI
   5.2 ps  scan                 u_prefetch u_prefetch/u_fill.fill_out_data[207]$_DFF_P_/QN -> u_prefetch/u_fill.fill_out_data[183]$_DFF_P_/SI
   setup, shift mode, SS (20 crossings)
   742.1 ps  crossing             top        u_hub.u_settings.src_payload[0]$_DFFE_PP_/QN -> u_hub.u_settings.dst_data[0]$_DFFE_PP_/D
   742.8 ps  crossing             top        u_hub.u_settings.src_payload[21]$_DFFE_PP_/QN -> u_hub.u_settings.dst_data[21]$_DFFE_PP_/D
   745.6 ps  crossing             top        u_hub.u_settings.src_payload[23]$_DFFE_PP_/QN -> u_hub.u_settings.dst_data[23]$_DFFE_PP_/D
   hold, shift mode, FF (20 scan)
   4.5 ps  scan                 u_prefetch u_prefetch/u_fill.fill_out_data[501]$_DFF_P_/QN -> u_prefetch/u_fill.fill_out_data[477]$_DFF_P_/SI
   4.8 ps  scan                 u_prefetch u_prefetch/u_fill.fill_out_data[354]$_DFF_P_/QN -> u_prefetch/u_fill.fill_out_data[362]$_DFF_P_/SI
   5.0 ps  scan                 u_prefetch u_prefetch/u_fill.fill_out_data[290]$_DFF_P_/QN -> u_prefetch/u_fill.fill_out_data[308]$_DFF_P_/SI

What limits each class:

* Packet buffer ports. ``pb_req_ready`` arrives at 400 ps, the budget of
  the packet buffer, and then reaches the scheduler's reservation and the
  window's credit registers through the top's port buffer and the
  prefetcher's logic, within the same cycle.
* Handler ports. ``coreN_cmd_valid`` arrives at 450 ps and sets
  ``cmd_ready`` through the command skid logic in the same cycle.
* Scan, hold. The worst hold paths are shift paths between neighbouring fill
  output registers of the prefetcher, which run from an early clock branch
  (ICGx4 above the root buffer) and feed the next scan input directly. The
  flow repairs them at FF to its own margin, which sign-off reads a few ps
  lower.
* Crossings in the shift mode. The settings and status transfers between
  ``clk`` and ``ring_clk`` are bounded by their maximum delay, with 742 ps to
  spare.

The flat setup margin is 38.0 ps against the 0.5 ps of r05, with the top's
repair no longer buffering the fill bus nets into the strips.

Release runs
============

``signoff run --release`` was run at every level on the same layouts, from
the project's own checkout, so that the lock is compared, after the record of
this run was committed (83c9f6f). Every level passed:

.. code-block:: text

   SIGNOFF PASS pwe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_prefetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_top: 31 passed; not applicable: frozen, antenna, faults

A first release run of the prefetcher failed its record check, since the
committed record was still that of r05 (8,266 um² of die). A first release
run of the top started while the prefetcher's was being run again, found no
finished run of the prefetcher to judge its GDS and count its power, and
failed its levels and record checks; run again, it passed.

No release is tagged, because the budgets check is open (above). ``make
handoff`` gathered the 53 hand-off views from these layouts and sign-off's
parasitics, every view present and checked.
