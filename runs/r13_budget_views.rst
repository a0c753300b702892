..
   ============================================================================
   r13_budget_views.rst: the top built to the partition port budgets
   ============================================================================

=====================================================
r13: the top built to the partition port budgets
=====================================================

The top was laid out again on budget views of the partitions (18e0568), in a
copy of r12's build folder. The partitions' layouts were r12's, since their
evaluated constraints are unchanged by the budget table (40aafde); their
abstract stage ran again to write the mean clock arrival. Three top builds
were made, each from its floorplan in about three minutes, and judged by the
project's flat timing and budgets checks on the layouts' own extraction
(sign-off's extraction of these layouts was not run).

Before and after
================

==========================================  ==========  ==========  ==========  ==========
Figure                                      r12         r13, a      r13, b      r13, c
==========================================  ==========  ==========  ==========  ==========
Budget groups met at the partition pins     22 of 27    27 of 27    not run     27 of 27
Worst budget margin                         -28.7 ps    +5.9 ps                 +5.4 ps
Flat setup at SS, both modes                +25.1 ps    +82.1 ps                +80.5 ps
Flat hold at FF, both modes                 +5.3 ps     -2.0 ps                 +6.4 ps
Top hold at FF, extracted views             +6.4 ps     -10.2 ps    -4.4 ps     +4.3 ps
Top hold cells, ECO at FF                   2,064       273         707         713
Top hold cells, all                         2,879       1,151                   1,173
==========================================  ==========  ==========  ==========  ==========

The r12 figures are sign-off's extraction, the r13 ones the layouts'. In
r13 a, the top padded only ends that missed its hold margin, and read budget
views. The budgets all met, and ``pb_req_ready`` kept 15 to 20 ps of margin
where r12 missed by 26.4 ps, since the top no longer sized its buffers down.

Hold miss at FF
===============

In r13 a the flat run missed hold at FF inside slice 3, on the first scan
flop behind ``scan_in[4]``, and the top's own timing read the same path:

.. code-block:: text

   u_slice3/scan_in[4] (pwe_slice)       334.78  324.62  -10.17 (VIOLATED)

The hold ECO at FF had sized ``input1152``, the buffer that drives the wire
into the slice, to ``HB1xp67``. At SS that cell broke the slew limit on the
wire, and the last repair at SS sized it back to ``BUFx2``, which took away
the hold delay. In r13 b the port buffers were kept as they are in the FF
sessions; the hold ECO then sized ``rebuffer4739``, the next cell driving
the same wire, and the SS repair sized it back again (-4.4 ps). In r13 c the
drivers of every wire into a partition are kept as well, and hold cells go
ahead of them: the top's worst hold at FF is +4.3 ps on that pin, and flat
hold is met.

Figures of r13 c
================

The tightest groups at the partition pins, func mode at SS, are listed below.

==============  ==========================  ======  =====  ======
Level           Group                       Budget  Flat   Margin
==============  ==========================  ======  =====  ======
prefetcher      Return, lane 0              140     134.6  5.4
slice           Scan, input                 420     404.9  15.1
prefetcher      Packet buffer, ready        505     489.3  15.7
slice           Handler cores, valid        650     625.9  24.1
slice           Handler cores, data         680     646.6  33.4
==============  ==========================  ======  =====  ======

Not run: sign-off of these layouts, and the shift mode of the top's own
timing at FF (the flat run covers both modes).
