..
   ============================================================================
   r06_reshape.rst: the 4:1 outline, routed sizing and closure fixes
   ============================================================================

=======================================
r06: Outline of 4:1 and routed sizing
=======================================

The die of r05 was 838.404 x 176.310 um, 4.76:1. The slice is now 167.022 um
wide, set by four SRAM widths and two aligner channels of 15.45 um (the least
that keeps a tapped row of 14 um between 0.5 um halos), and both partitions
are sized on their routed content rather than their placed content. The
floorplan was reviewed once before its first layout (findings F1 to F8 in the
design review); F1 and F2 changed the sizes below before any layout was run.
The layouts of this record were built at commits 8aea181 to 93f1a4b, by stage
reruns in one build folder, and the sizes hold unchanged in r07.

==================  ======================  ======================  ==================
Level               r05                     r06                     Goal
==================  ======================  ======================  ==================
Slice               176.148 x 159.030       167.022 x 170.370       28,700 um² at most
                    28,013 um², 53.15%      28,456 um², 52.38%      52% within 1 point
Prefetcher          62.100 x 133.110        62.208 x 144.450        9,000 um² at most
                    8,266 um², 58.46%       8,986 um², 54.02%       54% within 1 point
Die                 838.404 x 176.310       801.630 x 187.650       151,500 um² at most
                    147,819 um², 4.76:1     150,426 um², 4.27:1     3.8:1 to 4.3:1
==================  ======================  ======================  ==================

Growth after placement
======================

``flow/growth.py`` compares the design after global placement with the
routed design. The prefetcher gains 304 um² and the slice 172 um². Hold
padding at FF is most of it, and each chain of hold cells is classed by what
drives its first cell and what its last one drives (release layouts of r07):

.. code-block:: text

   pwe_prefetch  content placed 4549.6 um2, routed 4853.9 um2 (1.0669)
     hold 4398 cells 277.6 um2, repair 916 cells 72.0 um2, tree 102 cells 22.7 um2, removed -97.1 um2
     input port -> register 1428, logic -> SRAM wdata_in 886, logic -> register 882,
     logic -> output port 477, input port -> logic 331, register -> logic 199, register -> scan input 157
   pwe_slice     content placed 14731.7 um2, routed 14904.0 um2 (1.0117)
     hold 2430 cells 142.1 um2, tree 184 cells 40.4 um2, repair 214 cells 15.9 um2, removed -41.3 um2

The classes and their causes:

* Input port to register (1,428 and 590 cells). Every partition input
  counts its hold budget from the mean clock arrival with a minimum delay of
  0 ps, so the 10 ps hold uncertainty and the flow's hold margin fall on the
  receiving partition alone, on top of the register's own hold time. This is
  the cost of budgeting each partition apart, not a fault, and the flat run
  shows these joins meeting hold with margin. The packet buffer inputs take
  their zero minimum delay from the specification's limits.
* Logic to SRAM write data (886 and 384 cells). The typical-only SRAM views
  ask 50 ps of hold at every corner, 55 ps with the 10% derate. Clocking the
  SRAMs earlier would remove it, but the SRAMs already lead the registers, and
  the flat skew limit of 100 ps leaves no room to lead them further.
* Register to scan input (157 and 255 cells). Neighbouring flops of a chain
  on different leaves of the tree.
* Logic to output port and register to logic (676 and 573 cells). The output
  hold budget counts from the mean arrival too; the prefetcher's fill output
  registers now lead the mean on purpose (below), which costs hold at their
  ports.

The outlines are therefore sized on the routed content: the growth from the
scan netlist's cell area to the routed cells and taps (1.245 in the slice,
1.2125 in the prefetcher) is taken from the last routed layout, and the
floorplan check now holds the routed utilization to its target within one
point, and the placed one to no more than its target.

Closure fixes
=============

* The prefetcher's 512 fill output paths have 100 ps for register and wire.
  On the taller prefetcher their gated branch came out 16 ps after the mean
  arrival and the flow read -5.6 to -17.9 ps. The gate is now an ``ICGx4``
  and moves above the root buffer once the delay buffers are in. Sign-off's
  slack check then gave setup +19.2 ps.
* That check also showed hold -3.3 ps at FF on a scan input fed by a fill
  output register, after the ECO at SS had removed the buffer behind that
  register. The removal now runs in the ECO at FF, ahead of its hold repair,
  and the slack check passed (setup +7.5 ps, hold +2.9 ps).
* The flow's shift-mode sessions kept the functional mode's false hold path
  from ``rst_n``, so hold repair never saw the paths on which the top missed
  in r05. The routed top showed -42.0 ps at FF on ``rst_n`` into the hub's
  synchronizer once the exception was dropped; the flow now drops the
  exceptions of the reset ports when it turns to the shift mode.
* Every scan chain now ends on a register with a reset, the one nearest its
  scan output (r05: 31 scan outputs unknown after reset).

Attempt on the V4 and V5 spacing
================================

The partitions were routed with a 0.2 um band along their edges in which no
cut of V3 to V6 was allowed, so that the top's via on an edge pin could not
meet a partition via behind it. The router still placed its pin-access vias
on the 0.084 um pins inside the band and left 63 cut shorts on V3, 7 shorts
on M6 and 2 V5 spacing markers in the slice, and the extraction refused the
layout. The band was taken out again; the item stays open (r07).
