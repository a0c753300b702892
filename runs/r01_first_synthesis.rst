..
   ============================================================================
   r01_first_synthesis.rst: first synthesis of every level
   ============================================================================

==========================
r01 First Synthesis
==========================

The whole RTL was synthesized at SS for the first time, each level on its
own, the top with the partitions as black boxes. The question was the size of
each level against its estimate, and the aligner lane count of the slice.

The cell counts are listed below with the estimates of the specification.

==========  ==========  ========  ==========  ========
Level       Estimate    Cells     Registers   Share
==========  ==========  ========  ==========  ========
slice       22,000      11,998    2,887       55%
prefetcher  20,000      13,800    4,285       69%
top         12,000      2,281     917         19%
==========  ==========  ========  ==========  ========

The slice was synthesized again with ``ALIGN_LANES`` at 2 and 3 in scratch
runs, with the RTL default left at 4:

===========  ========  ==========
Lanes        Cells     Registers
===========  ========  ==========
2            10,096    2,367
3            10,998    2,627
4            11,998    2,887
===========  ========  ==========

Four lanes bring the slice nearest its estimate, so ``ALIGN_LANES`` stays at
4. Even then every level is well under its estimate. No logic was added to
reach a size: the planned sizes were corrected in the specification and the
floorplan instead. The outlines follow from the synthesized area and the
utilization targets, which gives a slice of 176.1 x 159.0 um in place of
176 x 180.

The top's count leaves out the port buffers and the clock trunk that the
layout adds. Synthesis used no SLVT cell at any level.
