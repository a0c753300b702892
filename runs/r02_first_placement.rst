..
   ============================================================================
   r02_first_placement.rst: first placement on the designed floorplan
   ============================================================================

==========================
r02 First Placement
==========================

Both partitions were placed on floorplans derived from the first synthesis,
with the SRAMs placed by script from the data flow, and the top was placed
around the placed partitions' abstracts. Timing was read at SS with 5% OCV
(10% on the typical-only SRAMs), 30 ps of setup uncertainty, ideal clocks and
estimated wires, so the figures are estimates.

==========  ====================  ======  ===========  =========  =========
Level       Core, um              Cells   Utilization  Setup WNS  Hold WNS
==========  ====================  ======  ===========  =========  =========
slice       176.148 x 159.030     13,912  52.28%       +12.3 ps   +25.4 ps
prefetcher  62.100 x 133.110      14,875  53.81%       +7.0 ps    -8.9 ps
top         838.404 x 176.310     7,103   outline      +50.1 ps   +27.7 ps
==========  ====================  ======  ===========  =========  =========

Every level met setup, so no RTL change was needed for timing. The worst
paths end at ports within their budgets. In the slice, the own lane register
drives ``ret_out_*`` with 12.3 ps left of the 100 ps that the lane keeps for
register and wire. In the prefetcher, the fill output register drives
``fill_out_data`` with 7.0 ps left. These two budgets are the tightest of the
bus plan and are watched after the clock tree.

An earlier top placement let the hub's cells spread along the south strip,
because the logic between its registers had no place of its own. The hub's
and ST2's cells are now held to their boxes, with the unnamed logic between
their registers joined by connectivity, and the floorplan check holds them
there.

The hold miss of 8.9 ps in the prefetcher is from ``pb_rsp_*`` into the
response input register with ideal clocks. It is left to hold repair after
the clock tree. Scan chains, the clock tree and routing were not run.
