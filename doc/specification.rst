..
   ============================================================================
   specification.rst: design specification of the engine
   ============================================================================

==========================
Allanite-PWE Specification
==========================

.. sectnum::
   :suffix: .

Design
======

Allanite-PWE is the payload window engine of an 800G handler NIC, built in
ASAP7 for SS, 0.63 V, 100 C. It comes in two speed grades, with the core clock
at 1.0 GHz or 1.2 GHz, which have the same function at every port, cycle for
cycle. One engine serves one 400 Gb/s port and 16 handler cores. A handler
opens a 4 KB window onto a packet held in the packet buffer, loads 16 bytes
from it at any byte offset, and advances it by half a window at a time. The
engine prefetches the packet into the window ahead of the handler, so a load
that finds its half filled returns in a fixed 4 cycles.

The main figures are listed below. The ports, commands and registers are
specified in the Allanite-PWE Interface document.

=================================  ==============================================
Figure                             Value
=================================  ==============================================
Core clock                         1.0 GHz, or 1.2 GHz in the 1200 MHz grade
Configuration ring clock           100 MHz, asynchronous to the core clock
Handler cores                      16, in 4 window slices of 4
Window                             4 KB per core, two 2 KB halves
Load                               16 bytes at any byte offset, 4 cycles
Loads per cycle                    4 per slice (``ALIGN_LANES`` = 4)
Fill bus                           one 64-byte beat per cycle, 64 GB/s at
                                   1.0 GHz and 76.8 GB/s at 1.2 GHz
Line rate to sustain               50 GB/s
Fill latency, slices 0 to 3        3, 3, 4, 4 cycles (bound 6)
Credit latency, slices 0 to 3      2, 2, 3, 3 cycles (bound 4)
Outstanding reads                  64, programmable from 1
=================================  ==============================================

Levels and units
================

The engine is a top level with two hardened partitions. The prefetch partition
is placed once at the west end, against the packet buffer, and the window
slice is placed four times in a row east of it. The top holds the hub and the
fill and return station ST2. The instances of the top are listed below, and
their sizes are estimated in the `Cell and area estimates`_ section.

==================  ===================  ===================================================
Instance            Module               Contents
==================  ===================  ===================================================
``u_prefetch``      ``pwe_prefetch``     Partition: scheduler, ECC, staging buffer, fill output
``u_slice0`` to 3   ``pwe_slice``        Partition: four cores' windows, aligners, lane logic
``u_st2``           ``pwe_station``      Fill station and return station ST2
``u_hub``           ``pwe_hub``          Reset synchronizers, ring node, transfers, error bits
==================  ===================  ===================================================

The units inside the partitions and the hub are listed below.

==========  ============================  ===============================================
Level       Module                        Function
==========  ============================  ===============================================
prefetch    ``pwe_prefetch_window``       Per-core window table and credit counts
prefetch    ``pwe_prefetch_scheduler``    Round-robin half scheduler, request port, quiet
                                          period
prefetch    ``pwe_prefetch_response``     Response input register, two ECC stages, ECC
                                          counters
prefetch    ``pwe_prefetch_staging``      64-slot reorder buffer on eight staging SRAMs
prefetch    ``pwe_prefetch_fill``         Fill output register
slice       ``pwe_slice_core``            Command and skid registers, window state, SRAM
                                          pair, load output register (one per core)
slice       ``pwe_slice_lane``            Aligner lane: arbitration, select and byte rotation
slice       ``pwe_slice_fill``            Fill feedthrough and fill input register
slice       ``pwe_slice_return``          Return lane register and OPEN message arbiter
hub         ``pwe_reset_sync``            Reset synchronizer with test bypass
hub         ``pwe_ring_node``             Ring node and register map
hub         ``pwe_handshake``             Repeating four-phase transfer between the clocks
==========  ============================  ===============================================

Clock gates, synchronizers and SRAMs are used only through wrappers
(``pwe_clock_gate`` on ``ICGx1``, ``pwe_sram_clock_gate`` on ``ICGx5``,
``pwe_sync``, ``pwe_sram_window`` and ``pwe_sram_staging``).

From release 2.1 every SRAM clock pin has a clock gate of its own inside the
SRAM wrapper. The window SRAM's ``clk`` is enabled by the signal on its
``ce_in``, and the staging SRAM's ``rclk`` by ``ren_in`` and ``wclk`` by
``wen_in``. The SRAM's enable pins stay connected, so a gate removes only the
edges at which the SRAM neither reads nor writes and holds its read data.
Nothing changes at a port, cycle for cycle. A slice has 8 such gates and the
prefetcher 16. Each drives its SRAM's clock pin alone and is sized for its
25 fF and 227 ps slew limit, as the Allanite-PWE Floorplan gives in its clock
tree section.

The slice parameter ``ALIGN_LANES`` sets the number of aligner lanes per slice,
from 2 to 4. It is 4 as planned, and it is the parameter that moves the slice
size most. It is set in the module's default and never at instantiation.
Core ``k`` of a slice uses lane ``k mod ALIGN_LANES``, and cores that share a
lane are served in round-robin order at the SRAM read stage. With two lanes a
slice returns at most two loads per cycle.

Operation
=========

Windows
-------

Each core owns one window of two 2 KB halves, stored in its slice in a pair of
single-port 64 x 256 SRAMs. The even SRAM holds the even 32-byte words of both
halves and the odd SRAM the odd words. The core keeps the first logical half
``h`` of its window, and logical half ``j`` lives in physical half
``j mod 2``. Window byte offset ``b`` therefore lies in logical half
``h + b[11]``, in the 32-byte word ``w = b[10:5]`` of bank ``w[0]``, at SRAM
address ``{physical half, w[5:1]}``. Logical half ``j`` covers packet beats
``32j`` to ``32j + 31``.

OPEN starts a new window at a packet's first beat address, invalidates both
halves and sends an OPEN message to the prefetcher, which fetches the packet's
beats into both halves. ADVANCE moves the window on by one half once the next
half is valid. The old first half is invalidated and returned to the
prefetcher as a credit, and the prefetcher refills it with the packet half two
ahead. A LOAD waits only while a half that it touches is still being filled.

A LOAD returns ``ld_error`` when a beat that it touches is poisoned by an
uncorrectable ECC error, or when no window is open. Every such LOAD also
raises an error event at the edge at which it executes, which sets the core's
sticky bit in CORE_ERROR, so chip error handling sees every load of poisoned
data. Release 1.2 introduced the event of a poisoned LOAD in an open window,
by an ECO on the routed slice (`Allanite-PWE ECO 1 <eco1.html>`_), and
release 1.1 lacks it.

The packet length, set by LENGTH before OPEN, limits every fetch to the beats
inside the packet, so short packets use only their own beats of fill bus and
packet buffer bandwidth. A half that holds no packet beat is made valid by the
slice itself, without a fetch or a credit. An ADVANCE into such a half is an
error and is dropped.

Each OPEN increments the core's 2-bit epoch, which travels with the OPEN
message and with every beat fetched for it. The slice writes only beats of the
core's current epoch and drops the rest, so refills of an older window that
are still in flight never reach the new one. A second OPEN waits until the
first beat of the previous OPEN has arrived. Because the staging buffer
returns beats in request order, no beat older than the previous epoch can
then be in flight, and at most two epochs are in flight for one core.

Prefetcher
----------

The prefetcher keeps the state of every core's window: the beat address, the
packet length in beats, the next half to fetch, a credit count from 0 to 2
and the epoch. An OPEN message sets the count to 2, or to 1 when the packet
fits in one half, and each credit adds one.

The scheduler picks a core with a credit in round-robin order, after the core
served last, and issues the requests of one half at one per cycle before it
picks again. An OPEN for the core being served ends its half after the request
on the port. A request reserves the next staging slot in order, and its tag is
the slot index. It issues only while the engine is enabled, a slot is free and
the reserved slots are fewer than the outstanding limit.

Responses may return in any order. Each beat is checked and corrected by eight
(72,64) SEC-DED codes, marked poisoned when a word was uncorrectable, and
written into its slot. The staging buffer is eight 64 x 64 two-port SRAMs,
SRAM ``i`` holding bits ``64i + 63`` to ``64i`` of every beat, and it is read
in order as a 64-entry reorder buffer. The head slot is read as soon as it is
valid and its beat is sent on the fill bus. The response port has no ready,
because every response has a reserved slot.

Fill bus
--------

The fill bus carries one beat per cycle from the prefetcher to all four
slices, with the target slice as a one-hot select. A slice takes the beat when
``sel[0]`` is set and passes the bus east with ``sel`` shifted down by one bit,
so every slice sees itself as slice 0 and one design serves in every position.
The beat is registered in the slice's fill input register and written at the
next edge into both SRAMs of the core's pair, the even word from
``data[255:0]`` and the odd word from ``data[511:256]``. A written beat sets
its poison bit, and the last beat of a half makes the half valid. Station ST2,
between slices 1 and 2, registers the bus once for slices 2 and 3.

Return lanes
------------

Each slice has its own return lane to the prefetcher. A lane carries four
credit strobes, one per core, and one OPEN message field. A strobe is raised
for one cycle in the cycle after an ADVANCE is accepted, so credits never wait
for each other. Every core has a one-message buffer for OPEN, and the four
cores share the lane's message field in round-robin order. A slice drives its
own lane as lane 0 of its west output and moves lanes 0 to 2 of its east input
to lanes 1 to 3 without a register, so the prefetcher sees slice ``k`` on lane
``k``. ST2 registers the lanes of slices 2 and 3.

Configuration ring
------------------

Configuration and status travel on an 8-bit daisy-chained ring at 100 MHz. The
engine's ring node sits in the hub, forwards every byte after one register
stage, and serves the frames addressed to it by hop count. Every register is
held in the ring domain, so a read is answered by replacing the data bytes of
the frame as it passes, without a wait. Settings are carried to the core
domain, and status back from it, by two handshakes that repeat continuously.
The registers and transfers are specified in the Allanite-PWE Interface
document.

Pipeline and latency
====================

Fill path
---------

The fill path is counted in edges of ``clk`` from the edge at which the
staging SRAMs sample the head slot's read address. A response sampled at edge
``t`` is written into its slot at ``t + 3``, and a head slot is read at
``t + 4`` at the earliest, which is edge 0 below. A beat that finds its slot
at the head is therefore written into the window 7 cycles after its response
in slices 0 and 1 and 8 cycles after it in slices 2 and 3. Slices 0 and 1
capture the beat directly from the prefetcher fill output register, and
slices 2 and 3 one cycle later from ST2, as the table below shows.

====  ==================================  ==================================
Edge  Slices 0 and 1                      Slices 2 and 3
====  ==================================  ==================================
0     Staging SRAM read                   Staging SRAM read
1     Prefetcher fill output register     Prefetcher fill output register
2     Slice fill input register           Station ST2
3     Window SRAM write                   Slice fill input register
4                                         Window SRAM write
====  ==================================  ==================================

The fill latency is 3 cycles to slices 0 and 1 and 4 to slices 2 and 3,
against the bound of 6. A fill write is never held back, because it has
priority over loads at the SRAM pair.

Credit path
-----------

The credit path is counted from the edge ``E`` that accepts an ADVANCE to the
edge at which the prefetcher's credit count for the core changes, for an
ADVANCE that finds no earlier command waiting and its next half valid. The
prefetcher adds the strobes into the counts with no further register, so the
latency holds whatever the other cores do.

=====  ==================================  ==================================
Edge   Slices 0 and 1                      Slices 2 and 3
=====  ==================================  ==================================
E      ADVANCE accepted                    ADVANCE accepted
E+1    Slice lane register, strobe set     Slice lane register, strobe set
E+2    Prefetcher credit count             Station ST2
E+3                                        Prefetcher credit count
=====  ==================================  ==================================

The credit latency is 2 cycles from slices 0 and 1 and 3 from slices 2 and 3,
against the bound of 4. OPEN messages take the same path through the lane
register and ST2 and are registered once more on entry to the prefetcher.

The latencies measured by the same top-level test on the RTL (``make
latency``) and on the routed netlists of every level assembled (``make
latency-netlist``) are listed below, from run r15 at commit a0b0cf5. Each
figure holds for every beat and every core.

=====  ===========  ===============  =============  =================
Slice  Fill, RTL    Fill, netlists   Credit, RTL    Credit, netlists
=====  ===========  ===============  =============  =================
0      3            3                2              2
1      3            3                2              2
2      4            4                3              3
3      4            4                3              3
=====  ===========  ===============  =============  =================

Load path
---------

A load accepted at edge ``n`` passes the stages below, and the handler
samples ``ld_valid`` at edge ``n + 4``.

=====  ========================================================
Edge   Stage
=====  ========================================================
n      LOAD accepted (``cmd_valid`` and ``cmd_ready`` sampled)
n+1    Even and odd SRAMs sample their addresses
n+2    Select register: word order and 16-byte half
n+3    Output register: ``ld_valid``, ``ld_data``, ``ld_error``
=====  ========================================================

The load latency is 4 cycles when nothing stalls. A fill write to the same
pair, a half not yet valid, or a lane shared with another core delays the
SRAM read, and later commands of the core slip with it.

Throughput
----------

The fill bus carries 64 bytes per cycle, 64 GB/s at 1.0 GHz and 76.8 GB/s at
1.2 GHz, against 50 GB/s of line rate. The response time ``L`` is counted
as in the Responses section of the Allanite-PWE Interface, from the edge that
accepts a request to the edge that samples its response. With
``pb_req_ready`` high a staging slot is held ``L + 5`` cycles from the edge
that raises its request, so the 64 slots give ``64 / (L + 5)`` beats per
cycle. Every response within 59 cycles gives one beat per cycle, and every
response at 75 cycles gives 0.800 beats per cycle, 51.2 GB/s at 1.0 GHz and
61.4 GB/s at 1.2 GHz. The staging buffer is read in order, so one late
response holds up every later slot, and a mean response time sets no rate:
responses spread evenly over 1 to 149 cycles (mean 75) give 0.45 beats per
cycle, 29 GB/s at 1.0 GHz. These response times are counted in cycles of
``clk`` in both grades and are a requirement on the packet buffer, given in
the Allanite-PWE Integration Notes. The workload testbench answers in 16 to
48 cycles.

Clocks, resets and modes
========================

Clocks
------

The two clocks are asynchronous to each other. Their periods in each speed
grade and mode are listed below, with their uncertainties, which are the same
in both grades.

============  ============  ==============  ==============  ==========  =================  ================
Clock         Port          func, 1000 MHz  func, 1200 MHz  shift       Setup uncertainty  Hold uncertainty
============  ============  ==============  ==============  ==========  =================  ================
``clk``       ``clk``       1000 ps         833 ps          10 ns       30 ps              10 ps
``ring_clk``  ``ring_clk``  10 ns           10 ns           10 ns       300 ps (3%)        10 ps
============  ============  ==============  ==============  ==========  =================  ================

Every flip-flop is a scan flip-flop with a synchronous reset or none, since no
ASAP7 scan flip-flop has an asynchronous reset. The only crossings between the
clocks are the two transfer handshakes and the reset synchronizers in the hub,
each through ``pwe_sync``.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each may
change at its port at any time, and both its assertion and its release pass a
two-stage synchronizer in its own domain. In the core domain, one register per
partition and one for the top's own logic then drive a synchronous reset to
that logic, so the core domain follows ``rst_n`` 3 cycles later and the ring
node follows ``ring_rst_n`` 2 ring cycles later. In ``test_mode`` the
synchronizers are bypassed. Each domain can be reset alone while the other
keeps running.

A core reset closes every window and returns all core-domain state to its
reset values. Loads not answered by the edge at which the logic samples the
reset are never answered. For 256
cycles after the reset ends (the quiet period), the prefetcher ignores
responses and issues no requests, because a request issued before the reset
may still be answered within the packet buffer's longest response time of 256
cycles. The sticky error bits and the ECC counters, which live in the core
domain, are cleared. The ring domain keeps serving frames. Ring reads return
the status copy last transferred until the first status transfer loaded after
the reset, which brings the counts and error bits gathered since the reset,
and the settings held in the ring domain are transferred again into the core
domain within 9 ring cycles, long before the quiet period ends. A status transfer that was under way when the reset began
can still complete after a reset shorter than three ring cycles, with counts
sampled before the reset.

A ring reset returns the ring registers to their reset values, sets the
status copies to zero and drops the bytes arriving on ``ring_in``. The core
domain keeps running with the settings last transferred until the first
transfer after the ring reset, which brings the reset values (enabled, limit
64). Clears that were written but not yet transferred are lost. The sticky
error bits and the ECC counters are kept in the core domain and reach the
status copies again with the first status transfer, within 8 ring cycles.

In each handshake the receiving side holds its acknowledge high while its
domain is in reset. The sending side then drops any request that it raised
before, so the first transfer after the reset carries data loaded after the
reset began. After a core reset shorter than a ring cycle, the ring side can
load the settings transfer while the reset lasts, with the ring domain's
current settings.

No port accepts a transfer while the logic behind it is in reset. The
partition's own reset gates ``coreN_cmd_ready`` and ``pb_req_valid``, so each
is low from the first edge at which the logic behind it samples the reset, 3
cycles after the first edge that samples ``rst_n`` low (1 cycle in
``test_mode``). ``coreN_ld_valid`` and ``coreN_ld_error`` take no transfer and
are plain registers, so at that edge they can still present a load accepted
before the reset, with its data, and they are low from the next edge.
``coreN_ld_data`` is loaded only outside reset and holds the last answered
load's data through the reset. The behaviour of every port during each reset
is listed below.

=======================  ======================================  ==============================
Port                     Core reset (``rst_n``)                  Ring reset (``ring_rst_n``)
=======================  ======================================  ==============================
``coreN_cmd_ready``      Low                                     Unaffected
``coreN_ld_valid``       Low one edge after ``cmd_ready``,       Unaffected
                         pending loads never answered
``coreN_ld_data``        Holds the last answered load's data     Unaffected
``pb_req_valid``         Low, and during the quiet period        Unaffected
``pb_rsp_*``             Ignored, and during the quiet period    Unaffected
``ring_in``              Frames served, status copy held         Bytes dropped
``ring_out``             Unaffected                              Idle (0x00)
=======================  ======================================  ==============================

Modes and scan
--------------

The engine has two modes. In ``func`` both clocks run at their functional
periods, and in ``shift`` the scan chains shift at 100 MHz on both clocks.
Every flip-flop is scanned and every wide register group with an enable is
clock gated, and so is every SRAM clock pin. ``scan_en`` drives the test
enable of every clock gate, the SRAM gates included, and
``test_mode`` makes the reset synchronizers pass the reset ports through
directly. Each partition has 8 scan chains and the top 2, 42 in total, whose
numbering is given in the Allanite-PWE Integration Notes. The RTL ties every
``scan_out`` to zero, and the chains are stitched by location in the layout
flow.

Cell and area estimates
=======================

The planned sizes add up to the engine's budget of about 120,000 cells and 40
macros, as the table below shows. Utilization counts standard cells, taps and
macros over the core area, as placed.

==========  ======  ==============  ===========  ==========================  ===========
Level       Copies  Cells per copy  Cells        Macros per copy             Utilization
==========  ======  ==============  ===========  ==========================  ===========
top         1       12,000          12,000       none                        outline
prefetch    1       20,000          20,000       8 x ``fakeregfile_64x64``   54%
slice       4       22,000          88,000       8 x ``fakeram7_64x256``     52%
total                               120,000      40
==========  ======  ==============  ===========  ==========================  ===========

The partition areas follow from the macros and the utilization targets. A
window SRAM is 33.25 x 46.80 um (1,556 um²) and a staging SRAM 8.36 x 28.00 um
(234 um²), as the kit's abstracts give them. The table below gives each
partition's core area, the area placed at its target utilization, and the
area left for each standard cell once the macros are taken off.

==========  ==================  ===============  ==============  ==================
Level       Core area, um²      Macro area, um²  Placed, um²     Per cell, um²
==========  ==================  ===============  ==============  ==================
slice       176 x 180 = 31,680  12,450 (39%)     16,470 (52%)    0.18
prefetch    60 x 156 = 9,360    1,870 (20%)      5,050 (54%)     0.16
==========  ==================  ===============  ==============  ==================

The die is about 835 x 196 um, and the outline is set again from the first
synthesis before it is frozen. At first synthesis the slice came to about
12,000 cells with four aligner lanes, 11,000 with three and 10,100 with two.
Four lanes bring the slice nearest its estimate, so ``ALIGN_LANES`` stays at 4.

Power and IR drop
=================

The static IR drop is limited to 3% per rail, 18.9 mV at 0.63 V. Because the
drop inside a partition adds to the drop of the top's grid up to the
partition's supply pins, the limit is shared out as a derived budget of 0.8%
(5.0 mV) inside each partition, from its M6 supply pins to every cell, and
2.2% (13.9 mV) at the top, from the bumps to those pins. The partitions get
the smaller share because their grid spans at most 180 um and their current
enters on M6 straps over the whole area. The limits are the same in both
speed grades.

The macro power estimates at full rate, one access a cycle, are listed below
for each grade.

=================  ======  ================  ================
Macro              Count   1000 MHz          1200 MHz
=================  ======  ================  ================
Window SRAM        32      3 mW              3.6 mW
Staging SRAM       8       1 mW              1.2 mW
All macros         40      104 mW            124.8 mW
=================  ======  ================  ================

The power of the sustained workload, as sign-off computes it at TT with the
macro estimates above added, has a goal at each level from release 2.1 on. It
is listed below.

============  =================  =================
Level         1000 MHz, at most  1200 MHz, at most
============  =================  =================
slice         37 mW              44 mW
prefetcher    62 mW              74 mW
top           205 mW             245 mW
============  =================  =================

Floorplan, power grid and clocking
==================================

The floorplan, the power grid and the clock tree are specified in
`Allanite-PWE Floorplan <floorplan.html>`_. In short, the die is about 4:1,
the prefetcher sits at the west end over the hub, the slices follow in a row,
and the clock enters at the southwest corner. Partitions route on M1 to M6,
the top on M1 to M7, and M8 and M9 carry power only.

Timing budgets
==============

The port budgets of each partition and the budgets of the fill and return
bus segments are given in `Allanite-PWE Timing Budgets <budgets.html>`_.
Every port budget counts from the mean clock arrival at the registers behind
the port. The top's port budgets, given in the Allanite-PWE Interface, are the
same in both speed grades.

The partitions have port budgets for each grade. The 1000 MHz budgets are
derived from the flat runs at 1000 ps. The 1200 MHz budgets are derived in
the same way from the flat run at 833 ps, with the same margins, and the
plan's fixed figures (100 ps from a register to its pin, 25 ps a channel and
250 ps a feedthrough) are scaled by 833/1000 where they serve as a floor.
Every partition path must fit its input budget, the delay inside the
partition and its output budget in 803 ps, the 833 ps period less 30 ps of
setup uncertainty.

Verification
============

The window refill protocol (OPEN, ADVANCE, credits, epochs and in-order
fill) is model-checked with ``make model`` before its RTL. A Python reference
model gives the expected load data, and the self-checking top-level testbench
compares every port against it in the runs listed in the Allanite-PWE Design
Review. ``make latency`` measures the fill latency to each slice and the credit
latency of each core cycle-exact and fails unless they equal the figures of
the `Pipeline and latency`_ section.

Release 2.0 keeps release 1.2's testbench and cases unchanged, held by
sign-off's lock, and runs them on its own RTL. That RTL may differ from
release 1.2's only where a timing report at 833 ps asks for it, and never by a
cycle at a port. Each change falls in one of the classes below and is proved
equal to release 1.2's RTL by the equivalence checker.

==========================================================  ==========================================
Class of change                                             Proof against release 1.2's RTL
==========================================================  ==========================================
Logic restructured behind unchanged registers               Register for register
Register duplicated for load                                Register for register
Register whose next state changes only while it is unread   Sequential, or under the constraint that
                                                            makes the register unread
==========================================================  ==========================================

Releases
========

Each release below is signed off as a whole. Every release has release 1.1's
outline, SRAMs, ports and pins. Release 1.2 differs from release 1.1 only
inside the window slice, and release 2.0 has release 1.2's function at every
port, cycle for cycle.

=======  =====================================================================
Release  Contents
=======  =====================================================================
1.1      The engine as specified here, without the error event of a LOAD of
         a poisoned beat
1.2      Release 1.1 with the error event of a LOAD of a poisoned beat, made
         by ECO 1 on the routed slice
2.0      Release 1.2's function in the 1000 MHz and 1200 MHz grades, from
         sources that hold the error event in the RTL
2.1      Release 2.0's function with every SRAM clock pin gated by the
         SRAM's own enable
2.1.1    Release 2.1 with the core-domain ports gated by the partitions'
         resets and each handshake's acknowledge held high in reset; not
         signed off
2.1.2    Release 2.1 with the reset behaviour at the ports given in the
         Resets section: ``coreN_cmd_ready`` and ``pb_req_valid`` gated by
         the partitions' resets, ``coreN_ld_data`` held through a core
         reset, and each handshake's acknowledge held high in reset
=======  =====================================================================

The sources of release 2.0 no longer build release 1.1's database, on which
ECO 1 worked. Releases 1.1 and 1.2 are therefore rebuilt from their own
commits, a0b0cf5 and 84fbe6f, where ``make signoff`` gives the layout
checksums of runs r15 and r18, and their recorded verdicts stand.

Release 2.0 has one set of layouts, built with ``clk`` at 833 ps, and signs it
off at each level twice, as listed below. Apart from the clock period, the
SRAM power and the partitions' port budgets, every target is the same in both
grades.

==========  ==============================  ==============================
Level       1000 MHz, ``clk`` at 1000 ps    1200 MHz, ``clk`` at 833 ps
==========  ==============================  ==============================
slice       ``pwe_slice``                   ``pwe_slice_1200``
prefetcher  ``pwe_prefetch``                ``pwe_prefetch_1200``
top         ``pwe_top``                     ``pwe_top_1200``
==========  ==============================  ==============================

Releases 2.0, 2.1 and 2.1.2 are signed off at both grades, by runs r27, r31
and r36. Release 2.1.1 is not signed off. Its run, r33, gave SIGNOFF PASS at
all six levels, but the budgets check failed on lane 0 of the prefetcher's
return inputs (143.2 ps flat against 140 ps), and its ``coreN_ld_data`` can
change while ``coreN_ld_valid`` is low at the start of a core reset.
