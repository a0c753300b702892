..
   ============================================================================
   r34_signoff.rst: make signoff at d6c7306, stopped
   ============================================================================

===================================================================
r34: make signoff at d6c7306, the prefetcher's tree reshaped, stopped
===================================================================

``make signoff`` was run in a fresh clone of d6c7306, whose only change to
the layouts' inputs after r33 was lane 0 of the prefetcher's return inputs
at 165 ps in place of 140 ps. The prefetcher's layout came out different
from r33's, and its sign-off at 833 ps failed the clock slew limit at TT on
46 of its 4,285 clock pins, all on the fill output registers' branch:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 450 s
           fail slew/func/TT: 64.151 ps (at most 60), u_fill.fill_out_data[485]$_DFF_P_/CLK; 46 of 4285 pins over

The slice's layout and sign-off equalled r33's. The run was stopped during
the 1000 MHz partitions.

A budget that the prefetcher meets with over 300 ps to spare had moved its
repair and its tree. Holding the prefetcher's layout to 140 ps while the
table gave 165 ps was tried next in the working build, but synthesis reads
the table as well, and the prefetcher's netlist and layout still came out
different from r33's. The budget was therefore set back to 140 ps, so the
released layouts are r33's, and its miss of 3.2 ps stays open.
