..
   ============================================================================
   r12_signoff.rst: sign-off of every level from a clean checkout at c2618ec
   ============================================================================

===============================================
r12: SIGNOFF PASS at every level, from c2618ec
===============================================

``make signoff`` was run once in a fresh clone of commit c2618ec with an
empty build folder: synthesis, the layout of every level to GDS and
abstracts, the bump list, whole sign-off runs with ``--record`` (both
partitions side by side, then the top) and the project's own checks. It took
about 75 minutes on 15 cores. Every level gave SIGNOFF PASS. Beside r10's
commit, the slice's ECO pads at FF only the ends that miss its hold margin
(e3162af) and the prefetcher takes the third round of port budgets; the
slice keeps the second round (r11).

==========  ============  =========  =========  ========  ========
Level       Verdict       Setup      Hold       IR drop   Power
==========  ============  =========  =========  ========  ========
slice       SIGNOFF PASS  +19.6 ps   +6.5 ps    0.46%     53.0 mW
prefetcher  SIGNOFF PASS  +24.2 ps   +6.2 ps    0.78%     64.9 mW
top         SIGNOFF PASS  +66.5 ps   +6.4 ps    1.70%     278.6 mW
==========  ============  =========  =========  ========  ========

The slice's netlist, placement and clock tree are those of r10, byte for
byte (``synth.v``, ``global_place.def`` and ``cts.def`` have the same
checksums), and the prefetcher's layout is that of r11, whose inputs it
shares. The slice's ECO at FF added 59 hold cells where r10's had added
1,092. The layouts of this run (SHA-256, first 12 digits):

.. code-block:: text

   pwe_slice     final.def e4fa88250ce2  final.gds 982610711b1b  final.v 2c855151d844  pwe_slice.lef e3cba7f3aa40
   pwe_prefetch  final.def b67899d887b4  final.gds db162ba7cd67  final.v 457eb08f5003  pwe_prefetch.lef cd505ac94de3
   pwe_top       final.def 595b94bc3b47  final.gds 00d44e56599a  final.v 5655ec3b6e15  pwe_top.lef 57146b192c47

Own checks
==========

On the same layouts, with sign-off's parasitics:

===========================  ================================================
Check                        Result
===========================  ================================================
Flat timing, both modes      setup +25.1 ps at SS, hold +5.3 ps at FF
Flat insertion and skew      482.3 to 525.9 ps at SS, 43.6 ps of skew
                             (60.4 ps at FF)
SLVT share                   10.52% of the engine's cells
Scan shift                   42 chains intact, 191 to 726 flops
Four-state check             RTL and netlists, no control output unknown
Latency, RTL and netlists    fill 3, 3, 4, 4 and credit 2, 2, 3, 3 cycles
Floorplan, routed            slice 52.74%, prefetcher 53.72%, every target met
Bus plan                     40 segments, every one meets (worst setup
                             25.1 ps, packet buffer to the scheduler)
Budgets                      FAIL: 5 of 27 port budget groups missed
===========================  ================================================

The budgets missed:

===================================  ========  ===========  ========  ============
Group                                Budget    Flat, r12    Margin    Flat slack
===================================  ========  ===========  ========  ============
Slice handler ``valid``              650 ps    670.6 ps     -20.6 ps  72.9 ps
Slice handler data                   680 ps    682.6 ps     -2.6 ps   91.4 ps
Slice scan in, func and shift        420 ps    448.7 ps     -28.7 ps  345.6 ps
Prefetcher ``pb_req_ready``          505 ps    531.4 ps     -26.4 ps  25.1 ps
===================================  ========  ===========  ========  ============

``pb_req_ready`` reached the prefetcher's pin at 478.3 ps in r10 and at
531.4 ps here, and the slice's scan inputs at 422.0 and 448.7 ps: the top's
share of these paths moves between builds by more than any fixed margin has
covered. The item stays open in signoff/pending after the attempts of r09,
r10, r11 and this run.

Worst paths
===========

``make worst-paths`` lists the twenty worst flat paths over every path
group, setup at SS and hold at FF, in both modes:

.. code-block:: text

   setup, functional mode, SS (15 packet buffer ports, 5 handler ports)
   25.1 ps  packet buffer ports  top  pb_req_ready -> u_prefetch/u_scheduler.reserved[5]$_SDFF_PP0_/D
   38.3 ps  packet buffer ports  top  pb_req_ready -> u_prefetch/u_scheduler.reserved[6]$_SDFF_PP0_/D
   72.9 ps  handler ports        top  core14_cmd_valid -> u_slice3/u_core2.u_gate_skid.u_icg/ENA
   hold, functional mode, FF (12 scan, 8 fill bus)
   5.3 ps   scan                 top  u_hub.slice_rst_n[3]$_DFF_P_/QN -> scan_out[41]
   6.2 ps   scan                 u_prefetch  u_prefetch/u_fill.fill_out_data[77]$_DFF_P_/QN -> .../fill_out_data[29]$_DFF_P_/SI
   7.6 ps   fill bus             u_slice0  u_slice0/u_fill.write_data[124]$_DFF_P_/QN -> u_slice0/u_core0.u_sram_even.u_ram/wd_in[124]
   setup, shift mode, SS (20 crossings)
   741.4 ps crossing             top  u_hub.u_status.src_payload[24]$_DFFE_PP_/QN -> u_hub.u_status.dst_data[24]$_DFFE_PP_/D
   hold, shift mode, FF (12 scan, 8 fill bus), as in the functional mode

What limits each class:

* Packet buffer ports. ``pb_req_ready`` arrives at 400 ps, the packet
  buffer's budget, and reaches the scheduler's reservation registers through
  the top's port buffer and the prefetcher's logic in the same cycle.
* Handler ports. ``coreN_cmd_valid`` arrives at 450 ps and enables the
  command skid register's clock gate in the same cycle.
* Scan, hold. The top's last scan flop before ``scan_out[41]`` and the
  prefetcher's neighbouring fill output registers, repaired to the flow's
  own margins.
* Fill bus, hold. The slice's fill write data registers into the window
  SRAM's write data, whose typical-only view asks 50 ps of hold.
* Crossings in the shift mode, bounded by their maximum delay.

Hand-off
========

``make handoff`` gathered the 53 hand-off views from these layouts and
sign-off's parasitics, every view present and checked: the top GDS holds
every cell of both partitions' GDS (182 and 201 cells, none missing, extra
or differing), and each written SDC gives the same worst slack as the
constraint sources in a fresh session of the layout tool at every level,
mode and corner. In those sessions the layout tool's timer reads the slice's
setup at SS as -4.5 ps on the hand-off netlist and parasitics, where
sign-off reads +19.6 ps; the hand-off check compares the two SDC forms, not
the timers.

Release runs
============

``signoff run --release`` was run at every level on the same layouts, the
three side by side, from the project's own checkout at 4bf4a5b, which
holds this run's figures in runs/signoff.csv, so that the lock and the
committed record were compared. The pending list, this record and the
pictures were committed while they ran (6d68c4b, 75e9fc9); none of them is
an input of the layouts. Every level passed:

.. code-block:: text

   SIGNOFF PASS pwe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_prefetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pwe_top: 31 passed; not applicable: frozen, antenna, faults

The release is tagged ``v1.0`` on the commit that adds this section. It
differs from c2618ec only in documents, run records and the pending list,
and ``make signoff`` was not run again at that commit. The budgets stay open
(above).
