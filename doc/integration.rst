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
serve them. The engine comes in a 1000 MHz and a 1200 MHz speed grade, which
share one layout and differ in the period of ``clk`` and in the timing views
and constraints that the chip times them with. The notes below cover what the
chip must provide around it.

Outline and pins
================

The engine is a hard macro of 801.630 x 187.650 um (4.27:1) with its origin
at the southwest corner. It routes on M1 to M7, with M7 only outside the
partitions, and brings its supplies up to M9. Its pins lie on the edges as
listed below, every pin on the die edge.

=========  ======  =========  ===========================================================
Edge       Pins    Layers     Ports
=========  ======  =========  ===========================================================
West       637     M4, M6     ``pb_*`` at the prefetcher's pin heights, ``ring_in``,
                              ``ring_out``, ``clk``, ``ring_clk``, ``rst_n``,
                              ``ring_rst_n``, ``scan_en`` and ``test_mode`` at the south end
North      1,312   M5         ``coreN_*`` of cores 0, 1, 4, 5, 8, 9, 12 and 13, above their slice
South      1,396   M5         ``coreN_*`` of the other cores, below their slice, and
                              ``scan_in`` and ``scan_out`` beside each chain's level
=========  ======  =========  ===========================================================

The clock pin ``clk`` is at the southwest corner (x = 0, y = 1.02 um). The
exact place of every pin is in the abstract ``pwe_top.lef`` of the hand-off.

Power
=====

The engine is fed from bumps on its M9 straps, on a 50 um pitch for each
rail, in three rows across the die (y = 36.6 to 51.0, 86.6 to 101.0 and 136.6
to 151.0 um). The points at which the chip's bumps meet the M9 straps are
listed in ``pwe_top_power_sources.toml`` of the hand-off (1,410 for VDD and
1,440 for VSS), and sign-off fed the grid there. The partitions join the
top's M7 straps through their M6 supply pins.

The static IR drop limit of 3% per rail is shared as 0.8% inside a partition
and 2.2% at the top, in both speed grades. Sign-off counts each SRAM's
current as its Liberty power plus the specification's own figure for it (3 mW
a window SRAM and 1 mW a staging SRAM at 1000 MHz, 3.6 mW and 1.2 mW at 1200
MHz), more than the specification assumes, so the drops are on the safe
side. They remain estimates, since the SRAM views are typical only. The power
of the sustained workload and the drops of release 2.1 (run r31) are listed
below. Release 2.1 gates every SRAM clock pin by its enable, which took the
top's power from 334.7 to 229.6 mW at 1200 MHz.

=============  ==========  ==========  ==========  ==========
Level          Power,      Drop,       Power,      Drop,
               1200 MHz    1200 MHz    1000 MHz    1000 MHz
=============  ==========  ==========  ==========  ==========
Slice          39.4 mW     0.42%       33.0 mW     0.35%
Prefetcher     69.8 mW     0.47%       58.7 mW     0.39%
Top            229.6 mW    1.29%       192.7 mW    1.08%
=============  ==========  ==========  ==========  ==========

Packet buffer response time
===========================

The staging buffer holds a slot from the request until its beat has left for
the fill bus. With ``pb_req_ready`` high that is ``L + 5`` cycles from the
edge that raises the request, where the response time ``L`` counts from the
edge that accepts the request to the edge that samples its response. The
buffer is read in order, so one late response holds up every later slot, and
the packet buffer must keep every response within the times below, counted
in cycles of ``clk`` in both speed grades. One beat per cycle
is 64 GB/s at 1000 MHz and 76.8 GB/s at 1200 MHz. A packet buffer whose
response time is fixed in nanoseconds takes 20% more cycles at 1200 MHz than
at 1000 MHz.

================================================  ===============================
Fill rate                                         Response time
================================================  ===============================
One beat per cycle                                Every response within 59 cycles
Line rate (50 GB/s)                               Every response within 76 cycles
                                                  at 1000 MHz, 93 at 1200 MHz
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
each for the logic outside the engine, and they are the same in both speed
grades. The engine's constraints apply them as input and output delays against
a reference pin, the clock pin of the register whose arrival lies nearest the
mean, and the chip's timing must use the same reference. The partitions' own
budgets, and how the top is built to them, are given in the Allanite-PWE
Timing Budgets (Slice ports, Prefetcher ports, Top built to the budgets).

Clocks
======

``clk`` runs at 1000 ps in the 1000 MHz grade and at 833 ps in the 1200 MHz
grade, with 30 ps of setup and 10 ps of hold uncertainty in both. It enters
at the south end of the west edge. A trunk of placed buffers in
the south strip, on M6 with double width and spacing, feeds eleven taps: one
for the clock pin of each partition (the prefetcher and four slices), one for
the hub, one for ST2 and one for each slice's reset register, which stands in
the south strip under the slice's ``rst_n`` pin. The taps and the trees below them are planned as
listed below, for both grades.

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

Measured on release 2.1.2's layouts (r36) with sign-off's parasitics
(``make insertion-skew``), the flat insertion from the clock pin to every
flip-flop and SRAM clock pin is 468.3 to 517.8 ps at SS (skew 49.5 ps) and
304.6 to 360.7 ps at FF (skew 56.1 ps).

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

The assertion of a reset is counted from edge ``F``, the first edge of the
reset's own clock that samples the port low, as the table below gives.

=============================================  ======================
Event after the reset port falls               Edge
=============================================  ======================
Partition reset inputs asserted                F + 2
Core logic samples its reset                   F + 3
``cmd_ready`` and ``pb_req_valid`` low when    F + 3 and every later
sampled                                        edge of the reset
``ld_valid`` and ``ld_error`` low when         F + 4 and every later
sampled                                        edge of the reset
Ring node samples its reset                    F + 2 (ring clock)
``ring_out`` idle when sampled                 F + 3 (ring clock)
=============================================  ======================

A command or request can still be taken at edges ``F + 1`` and ``F + 2``, and
is then dropped by the reset. A load accepted before ``F`` can still be
answered up to ``F + 3``, and ``ld_data`` then holds its data until the first
load answered after the reset. In ``test_mode`` each edge above comes 2
cycles earlier.

A reset of one domain alone leaves the other running. A core reset closes
every window, drops the loads not yet answered, holds ``cmd_ready`` and
``pb_req_valid`` low, and keeps the ring node answering with the settings it
holds, which the core domain takes back within 9 ring cycles of leaving
reset.
A ring reset returns every setting to its reset value in the ring domain and
passes them to the core domain within 8 ring cycles, while ``ring_out`` stays
idle, and the cores go on loading with the windows they have.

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

Estimates
=========

The SRAM views of the kit are typical only, so every timing figure on a path
through an SRAM is derated by 10% each way and remains an estimate, as do
the power and IR drop of the SRAMs (section on power). The routed netlists are
checked by simulation without delays; the fill and credit latencies measured
on them (3, 3, 4, 4 and 2, 2, 3, 3 cycles) are cycle counts, not times.

Hand-off views
==============

The engine is handed over as the views below, which ``make handoff`` gathers
from the routed layouts into ``build/handoff/``, one folder for each level
(``pwe_top``, ``pwe_prefetch`` and ``pwe_slice``). The top's GDS holds both
partitions, so no partition GDS is handed over. The budgets and the bus plan
are copied into ``doc/``, and ``MANIFEST`` gives the SHA-256 checksum, size,
release and speed grade of every file. The hand-off is complete only when
``MANIFEST`` exists, because ``make handoff`` fails on any view that is
missing, empty or fails its check.

``make handoff`` gathers release 2.1 for both speed grades, every view from
the layouts and sign-off runs of the same build. Releases 1.1, 1.2 and 2.0
are gathered by ``make handoff`` at their own commits, a0b0cf5, 84fbe6f and
34fe51c.
``checks/sources.txt`` gives the release, grade and source file of every view
copied or written from a level's constraints, and ``MANIFEST`` reads it. The
grade is ``1000`` or ``1200`` for a view of one grade and ``both`` for a view
that serves both, as every file is that the hand-off writes in ``checks/``.

The views, their grades, corners and modes, and the checks that ``make
handoff`` makes on them are listed below. Corners are SS, TT and FF, and modes
are ``func`` and ``shift``. ``LEVEL`` is ``pwe_top``, ``pwe_prefetch`` or
``pwe_slice``.

================================  ===========  ==========  ==============  =========================================
File                              Levels       Grade       Corner, mode    Check
================================  ===========  ==========  ==============  =========================================
``pwe_top.gds``                   top          both        all             Every cell of each partition's own GDS
                                                                           is held under the partition in the top,
                                                                           with the same instances and shapes on
                                                                           every layer, and each partition is
                                                                           placed as often as the top's DEF places
                                                                           it (``checks/gds.txt``)
``LEVEL.lef``                     every level  both        all             The partitions' are read with the top's
                                                                           netlist in its SDC sessions; the top's
                                                                           is present and not empty
``LEVEL_CORNER.lib``              every level  both        each corner     The partitions' are read with the top's
                                                                           netlist in its SDC sessions at the
                                                                           corner; the top's are present and not
                                                                           empty
``LEVEL_scan_chains.tsv``         every level  both        shift           Present and not empty; the chains are
                                                                           traced by the scan shift simulation
``pwe_top_power_sources.toml``    top          both        all             Present and not empty; the bumps that
                                                                           the top's sign-off feeds the grid from
``LEVEL.v``                       every level  both        all             Read and linked in every SDC session
``LEVEL_CORNER.spef``             every level  both        each corner     Every loaded net annotated on
                                                                           ``LEVEL.v``, and no net or pin unknown
                                                                           to it (``checks/parasitics.txt`` gives
                                                                           the source)
``LEVEL_MODE_CORNER.sdc``         every level  1000        each corner     SDC commands alone, every value a
                                                           and mode        number, no ``source``, environment or
                                                                           file outside the hand-off, and ``clk``
                                                                           at 1000 ps in ``func`` and 10 ns in
                                                                           ``shift`` (``checks/sdc.txt``); the
                                                                           same worst setup and hold slack as
                                                                           ``constraints/LEVEL.sdc``
                                                                           (``checks/slack.txt``)
``LEVEL_1200_MODE_CORNER.sdc``    every level  1200        each corner     As above, with ``clk`` at 833 ps in
                                                           and mode        ``func``, against
                                                                           ``constraints/LEVEL_1200.sdc``
``doc/budgets.rst``,              engine       both        all             Present and not empty
``doc/bus_plan.rst``
``checks/sources.txt``            engine       both        all             Release, grade and source of every
                                                                           copied or written view, read into
                                                                           ``MANIFEST``
================================  ===========  ==========  ==============  =========================================

Release 2.1.2
-------------

Release 2.1.2 has release 2.1's function with the reset behaviour at the
ports that the Reset sequencing section gives. A core reset holds
``coreN_cmd_ready`` and ``pb_req_valid`` low from the edge at which the
logic samples it and ``coreN_ld_valid`` and ``coreN_ld_error`` from the edge
after, ``coreN_ld_data`` keeps the last answered load's data, and the first
status read after a ring reset returns zero or a count sampled after the
reset began. The outline, the pins and their layers, the supply bumps, the
top's port budgets and every view format stay as in release 2.1. Inside the
engine the slice's ``rst_n`` budget, the handler ready and valid group and
the prefetcher's fill output budget at 1000 MHz differ from release 2.1's,
and the views hold the content of the new layouts. ``make handoff`` gathers
release 2.1.2's views in the same way as release 2.1's. On r36's build it
gathered 72 views, 36 of both grades and 18 of each, with the manifest
naming release 2.1.2 and the grade of every view.

Release 2.1.1, built at 31d024c, is not signed off. Its ``make signoff`` run
(r33) failed the budgets check on lane 0 of the prefetcher's return inputs
(143.2 ps flat against 140 ps), and its ``coreN_ld_data`` can change while
``coreN_ld_valid`` is low at the start of a core reset. Release 2.1.2
replaces it.

Release 2.1
-----------

Release 2.1 gates every SRAM clock pin by the SRAM's own enable, inside the
partitions, with release 2.0's function at every port, cycle for cycle. The
outline, the pins and their layers, the supply bumps, the reset sequences,
the port budgets of both grades and every view format stay as in release
2.0, and the views hold the content of the new layouts. Only the power and
drop figures above change for chip integration. ``make handoff`` gathers
release 2.1's views in the same way as release 2.0's. On r31's build it
gathered 72 views, 36 of both grades and 18 of each, with the manifest
naming release 2.1 and the grade of every view.

Release 2.0
-----------

Release 2.0 adds the 1200 MHz speed grade to release 1.2's function, which is
unchanged at every port, cycle for cycle. The outline, the pins and their
layers, the supply bumps, the reset sequences, the top's port budgets and
every view format stay as they were in release 1.2. One set of layouts, built
with ``clk`` at 833 ps, serves both grades. The netlists, abstracts, Liberty
views, parasitics and GDS therefore come once and serve both grades, and only
the stand-alone constraints come once for each grade, as listed below.

=======================================================  ======================================================
View                                                     In release 2.0
=======================================================  ======================================================
Layout and timing views                                  ``pwe_top.gds``, ``LEVEL.lef``, ``LEVEL.v``,
                                                         ``LEVEL_CORNER.lib``, ``LEVEL_CORNER.spef``, chain
                                                         tables and supply sources, one set for both grades
Level constraints                                        ``constraints/LEVEL.sdc`` at 1000 MHz, and
                                                         ``constraints/LEVEL_1200.sdc``, which sets the 1200 MHz
                                                         grade and reads the former
Stand-alone constraints, 1000 MHz                        ``LEVEL_MODE_CORNER.sdc``
Stand-alone constraints, 1200 MHz                        ``LEVEL_1200_MODE_CORNER.sdc``
=======================================================  ======================================================

The chip must time the engine with the stand-alone constraints of the
grade that it runs at. Sign-off judges the layouts in each grade at levels of
its own, ``pwe_slice_1200``, ``pwe_prefetch_1200`` and ``pwe_top_1200``
against the 1200 MHz limits, and ``pwe_slice``, ``pwe_prefetch`` and
``pwe_top`` against the 1000 MHz limits with 1000 ps constraints. The
partitions' port budgets differ between the grades (Allanite-PWE Timing
Budgets), while the top's are the same. The views hold the content of the new
layouts, but no pin, outline or view format changes. Each grade has 18 SDC
views and 36 views serve both, 72 in all. ``make handoff`` gathered them on
the build of r27 (34fe51c), with sign-off's parasitics of both grades, and
every view was present. The partitions' budgets are met at both grades, every
group of both partitions (Allanite-PWE Timing Budgets). The slice's port
budgets at 833 ps changed in release 2.0's last build (r25 to r27), and its
clock gates and return port buffers are SLVT; no pin moved.

Release 1.2
-----------

Release 1.2 changed only logic inside the window slice (ECO 1). The outline,
pins and their layers, the supply bumps, the slice's abstract, the port
budgets, the reset sequences and every view format were those of release 1.1,
and the top's own layout was unchanged. The views whose content changed are
listed below. Each was taken from the ECO's slice or assembled with it.

=========================  ====================================================
View                       Change in release 1.2
=========================  ====================================================
``pwe_top.gds``            Holds the ECO's slice layout in all four places
``pwe_slice.v``            The ECO's routed netlist, with the added cells
``pwe_slice_CORNER.spef``  Extracted from the ECO's routed slice
``pwe_slice_CORNER.lib``   Written from the ECO's routed slice
=========================  ====================================================

The top's own netlist, abstract, timing views and parasitics were release
1.1's, written with release 1.1's slice views. ``make handoff`` of r18 at
84fbe6f gathered 54 views, 31 of release 1.1 and 23 of release 1.2.

From release 1.2 on, chip error handling sees one more event in CORE_ERROR, a
LOAD of a poisoned beat. Software that counted such loads from ``ld_error``
alone can read them from CORE_ERROR.

Parasitics
----------

The SPEF of a level is the one that sign-off extracted in its 1200 MHz run on
that layout (``build/signoff/LEVEL_1200/parasitics/CORNER.spef``), because
those are the parasitics that the timing was signed off on. The 1000 MHz run
extracts the same layout, so this one SPEF serves both grades, and the header
of ``MANIFEST`` says so. Sign-off extracts afresh
from the routed DEF with the kit's via resistances. The layout's own
extraction (``final.spef``) is made in the final stage from the database and
does not give the same figures, so it is not handed over in its place. A level
without a sign-off run, or whose extraction is older than its DEF, stops the
hand-off. For a trial hand-off before sign-off, ``make handoff
HANDOFF_PARASITICS_LEVEL=layout`` takes the layout's extraction for that
level, and ``checks/parasitics.txt`` marks it as not signed off. The kit has a
single set of extraction rules, so the SS, TT and FF files of a level are
equal.

Constraints
-----------

The constraints in ``constraints/`` read the mode from the environment and
source the sign-off command's helper, so they do not stand alone. A 1200 MHz
file sets the grade and reads the level's 1000 MHz file. Each mode of each
grade is therefore read at each corner in the layout tool, on the hand-off
netlist and parasitics with the clock tree propagated, and written out as SDC.
The period of ``clk`` in the written file must be that of its grade. Every port
delay in the written file counts from the register clock pin nearest the mean
clock arrival (``-reference_pin``), as the original constraints do, and the
file's banner gives the mean arrival of each clock. That register can differ
between corners, so each corner has a file of its own. The written file and
the original constraints are then timed at the corner, each in a fresh
session, and must give the same worst setup and hold slack within 0.001 ps.
These slacks are the layout tool's and are not sign-off figures.

Bad case
--------

``make handoff-bad`` runs the checks on a linked copy of the hand-off, from
which ``pwe_prefetch_ff.lib`` is removed, whose ``checks/sources.txt`` gives
one prefetcher SDC the grade ``833``, whose top GDS lacks a cell that only the
prefetcher uses, whose 1000 MHz slice SDC at TT is the 1200 MHz one, whose
1200 MHz slice SDC at SS has 45 ps of setup uncertainty in place of 30 ps, and
whose slice SPEF at TT is the prefetcher's. It also checks
constraints that source a file, read the environment and hold variables
(``tests/cases/handoff/``). The target passes only when every check fails and
names the fault that was planted. The cell dropped from the top's GDS is the
case's (``AND5x1_ASAP7_75t_SL``) while only the prefetcher uses it, and
otherwise the first such cell by name, because the cells in use change with
every build. The prefetcher of release 1.1 no longer uses the case's cell.

Timer correlation
=================

The port budgets of the partitions are written as input and output delays
against a reference pin, the clock pin of the register nearest the mean clock
arrival. Timers do not agree on which arrival at that pin an output delay
takes. Sign-off's timer takes the arrival of the data path's own sense, the
late one for setup and the early one for hold, and credits no common clock
path. The layout tool's timer takes the pin as the capture clock, so it uses
the early arrival for setup and the late one for hold, and credits the clock
path that the pin shares with the launching register. Input delays are read
alike by both timers.

On a path to an output port the two readings therefore differ by the spread
between the early and late arrivals at the reference pin, less the spread at
the last clock buffer that the path shares with it. Every other term was found
equal within 0.1 ps in r12, including the derate of the window SRAM, and the
hand-off views reproduce every sign-off figure in sign-off's timer. The chip's
timer must be checked for its reading of ``-reference_pin`` before the
partitions' output budgets are compared with sign-off.

The worst slack of each level in r12 on the hand-off netlist and parasitics is
listed below in both readings. The sign-off reading gives the signed-off
figures, and the capture reading gives the figures of the hand-off check.

==========  ===========  =========  =========  ======  ====================================
Level       Check        Sign-off   Capture    Gap     Worst path, capture reading
                         (ps)       (ps)       (ps)
==========  ===========  =========  =========  ======  ====================================
slice       setup, SS    +19.6      -4.5       24.1    ``ret_out_addr[3]``, output
slice       hold, SS     +25.1      +14.4      10.7    ``ret_out_credit[2]``, output
slice       setup, FF    +50.9      +37.1      13.8    ``ret_out_addr[8]``, output
slice       hold, FF     +6.5       +6.4       0.1     ``core1_cmd_data[9]``, input
prefetcher  setup, SS    +24.2      +1.9       22.4    ``fill_out_data[241]``, output
prefetcher  hold, SS     +20.8      +8.3       12.5    ``fill_out_data[318]``, output
prefetcher  setup, FF    +49.2      +43.0      6.3     ``fill_out_sel[3]``, output
prefetcher  hold, FF     +6.2       +6.2       0.0     fill output register to register
top         setup, SS    +66.5      +66.4      0.1     ``pb_req_ready``, input
top         hold, FF     +6.4       +6.3       0.0     fill output register to register
==========  ===========  =========  =========  ======  ====================================

The layout's own figures at the end of routing are compared with sign-off's
below. They are taken in the layout tool's reading on the layout's own
extraction. Setup is that of the final stage at SS, and hold is that of the
hold ECO at FF, which precedes the ECO at SS.

==========  ==========  ==========  ======  ==========  ==========  ======
Level       Setup SS    Setup SS    Gap     Hold FF     Hold FF     Gap
            layout      sign-off            layout      sign-off
            (ps)        (ps)        (ps)    (ps)        (ps)        (ps)
==========  ==========  ==========  ======  ==========  ==========  ======
slice       -9.3        +19.6       -28.9   +7.6        +6.5        +1.1
prefetcher  +0.9        +24.2       -23.3   +6.4        +6.2        +0.2
top         +67.5       +66.5       +1.0    +8.2        +6.4        +1.8
==========  ==========  ==========  ======  ==========  ==========  ======

Of the slice's setup gap, 24.1 ps is the reading of the reference pin and
4.9 ps the layout's extraction. The prefetcher's is 22.4 ps and 1.0 ps. The
hold figures differ mostly by extraction. Shift mode and the TT corner were not
compared. The partitions of release 1.1 (r15) are r12's layouts. Its top,
built on budget views, reads +116.4 ps of setup at the end of its flow and
+116.2 ps at sign-off, and +8.1 ps of hold at FF after its hold ECO against
+5.3 ps at sign-off, where the last repair at SS moved a few hold paths.
