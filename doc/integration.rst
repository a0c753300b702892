..
   ============================================================================
   integration.rst: notes for chip integration
   ============================================================================

==============================
Allanite-PWE Integration Notes
==============================

.. sectnum::
   :suffix: .

The engine is delivered as a hardened top level, ``pwe_top``, with its two
partitions inside it. It is placed beside the packet buffer on its west edge,
with its handler ports on the north and south edges next to the slices that
serve them. The notes below cover what the chip must provide around it.

Packet buffer response time
===========================

The staging buffer holds a slot from the request until its beat has left for
the fill bus, at least ``L + 3`` cycles for a response time of ``L`` cycles.
With 64 slots, the packet buffer must therefore keep the response times
below.

================================================  ===============================
Fill rate                                         Response time
================================================  ===============================
One beat per cycle (64 GB/s)                      Every response within 60 cycles
Line rate (50 GB/s)                               Mean under about 75 cycles
Correct operation at any rate                     Every response within 256 cycles
================================================  ===============================

The 256-cycle bound is the longest response time. It sets the quiet period
after a core reset, during which the engine ignores responses and issues no
requests, so a response that is later than 256 cycles may be taken for a new
request with the same tag. Every request must be answered exactly once.

Port budgets
============

Every port budget counts from the mean clock arrival at the registers behind
the port, not from the clock pin, because the packet buffer and the handler
cores are clocked by the same balanced tree. The budgets are 400 ps on the
packet buffer ports, 450 ps on the handler ports and 5 ns on the ring ports,
each for the logic outside the engine. The engine's constraints apply them as
input and output delays on a clock whose latency is the mean flat insertion
delay of the engine's registers, and the chip's timing must use the same
reference. A partition port that faces a top port has the top's budget plus
40 ps for the top's buffer and wire.

Clocks
======

``clk`` enters at the south end of the west edge. A trunk of placed buffers in
the south strip, on M6 with double width and spacing, feeds seven taps: one
for the clock pin of each partition (the prefetcher and four slices), one for
the hub and one for ST2. The taps and the trees below them are planned as
listed below.

==================================  ==================
Quantity                            Plan
==================================  ==================
Trunk to every tap                  300 to 330 ps
Tap to tap                          within 20 ps
Tree below a tap                    170 to 220 ps
Flat insertion, pin to every flop   470 to 550 ps
and SRAM (limit 600 ps)
Skew (limit 100 ps)                 80 ps at most
==================================  ==================

``ring_clk`` is asynchronous to ``clk`` and is used only by the ring node and
the ring side of the transfers in the hub. The chip may stop neither clock
while its domain is out of reset.

Reset sequencing
================

``rst_n`` and ``ring_rst_n`` are independent, and either can be asserted at
any time in any order while the other domain runs. Both edges of each reset
pass a two-stage synchronizer in its own domain, so its clock must run while
it is low, and it must be held low for at least four cycles of that clock. The
core domain adds one register to each partition's reset.

The table below counts from edge ``P``, the first edge of the reset's own
clock that samples the port high.

=============================================  ======================
Event after the reset port rises               Edge
=============================================  ======================
Partition reset inputs released                P + 2
``cmd_ready`` set                              P + 3
Earliest command accepted                      P + 4
Earliest ``pb_req_valid`` set                  P + 259
Earliest frame byte taken by the ring node     P + 2 (ring clock)
=============================================  ======================

Responses to requests issued before a core reset are ignored until the quiet
period ends, 256 cycles after the prefetcher leaves reset. In ``test_mode``
the synchronizers are bypassed and each edge above comes 2 cycles earlier.

Scan
====

The engine has 42 scan chains, brought out as ``scan_in[41:0]`` and
``scan_out[41:0]`` beside the level that holds each chain. They are numbered
as below.

==============  ==============
Chains          Level
==============  ==============
0 to 7          prefetcher
8 to 15         slice 0
16 to 23        slice 1
24 to 31        slice 2
32 to 39        slice 3
40 and 41       top
==============  ==============

Slice ``k`` holds chains ``8 + 8k`` to ``15 + 8k``. Shift runs at 100 MHz on
both clocks with ``scan_en`` high and ``test_mode`` high.

Configuration ring
==================

The engine is one node of the chip's configuration ring. A frame is addressed
by hop count: its header carries the number of nodes that it must pass before
the node that serves it. Each node that passes a frame decrements the hop
count, and the node that finds it at zero serves the frame and sets its
``served`` bit. A node at position ``p`` after the ring master is therefore
addressed with hop ``p``, up to 31. The engine adds one ``ring_clk`` cycle of
latency to every byte. A read frame returns to the master with the register's
bytes in its data bytes, and a frame that returns with ``served`` clear found
no node at its hop count.

Hand-off views
==============

The views below are handed over for each hardened level (``pwe_top``,
``pwe_prefetch`` and ``pwe_slice``), built by make into ``build/LEVEL/``. Timing
views are given at the SS and FF corners. Figures that rest on the kit's
typical-only SRAM models are estimates.

========  =============================  ==========================  =========================================
View      Make target                    File                        Contents
========  =============================  ==========================  =========================================
netlist   ``synth-LEVEL``                ``synth.v``                 Synthesized Verilog netlist
LEF       ``abstract-LEVEL``             ``LEVEL.lef``               Abstract for placement and routing
Liberty   ``abstract-LEVEL``             ``LEVEL_ss.lib``,           Timing model of the ports, per corner
                                         ``LEVEL_ff.lib``
SDC       none, a source file            ``constraints/LEVEL.sdc``   Constraints of both modes, selected by
                                                                     ``SIGNOFF_MODE``
GDS       not yet a make target                                      Layout, the top with both partitions
SPEF      not yet a make target                                      Extracted parasitics, per corner
========  =============================  ==========================  =========================================

The abstracts are written from the placed design until the routed views
exist, and the routed netlist, GDS and SPEF are not yet built by make.
