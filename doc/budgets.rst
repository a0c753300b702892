..
   ============================================================================
   budgets.rst: port, bus segment, clock and drop budgets
   ============================================================================

============================
Allanite-PWE Timing Budgets
============================

.. sectnum::
   :suffix: .

Basis
=====

The engine is timed in three levels. Each partition is closed alone against
budgets at its ports, and the budgets of the partitions, the channels and the
top's stations add up to every flat path within one core period. Every budget
holds at SS, 0.63 V, 100 C, with 5% on-chip variation on cell and
net delays, early and late. The window and staging SRAMs have a typical view
only and are derated by 10% each way. The clocks are listed below. They are
asynchronous to each other.

==============  ===========  ==========  =================  =================
Clock           Functional   Shift       Setup uncertainty  Hold uncertainty
==============  ===========  ==========  =================  =================
``clk``         1000 ps      10 ns       30 ps              10 ps
``ring_clk``    10 ns        10 ns       300 ps             10 ps
==============  ===========  ==========  =================  =================

Each level has one constraint file, ``constraints/LEVEL.sdc``, for both modes.
The mode is read from ``SIGNOFF_MODE`` and is ``func`` where that is unset.
The two test inputs are held by case analysis, as the table below shows.

========  ===========  =============  ==========================================
Mode      ``scan_en``  ``test_mode``  Use
========  ===========  =============  ==========================================
func      0            0              Normal operation, synthesis and layout
shift     1            1              Scan shift at 100 MHz
========  ===========  =============  ==========================================

A port budget counts from the mean clock arrival at the registers behind the
port, never from the clock pin, because the engine's neighbours are clocked by
the same balanced tree. An input delay is the time spent outside the level
before the pin, and an output delay the time needed outside after it. The
minimum delay of every port is 0 ps, so hold is checked against a change right
at the mean clock edge. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs
load 5 fF at every level.

The same file serves synthesis, placement, clock tree synthesis and sign-off.
Before the clock tree is built the budgets name the clock alone. Once
``clock_tree_built`` is set, the clocks are propagated and each budget takes as
its reference the register whose clock arrival lies nearest the mean, so the
file must be read again after the tree is built. Timing views of a partition
are written with ``PWE_SDC_VIEWS=1``, which leaves out the driving cells, as
the driver's delay would otherwise be counted into every arc of the view.

Bus plan figures
================

The internal budgets are built from the bus plan's figures, listed below.

==================================================  =========  ============================
Element                                             Budget     Source
==================================================  =========  ============================
Register to its partition pin                       100 ps     Bus plan
Slice feedthrough, ``fill_in`` to ``fill_out`` and  250 ps     Bus plan
``ret_in`` to ``ret_out``
Channel between partitions                          25 ps      Bus plan
Repeated wire in the south strip                    50 ps per  M6 at 11.9 ohm and 0.176 fF
                                                    100 um     per um, RVT ``BUFx12f``
                                                               every 150 um
Top buffer and wire ahead of a partition port       40 ps      Port budgets of the plan
==================================================  =========  ============================

The strip wire figure comes from a chain of ``BUFx12f_ASAP7_75t_R`` stages,
each driving 150 um of M6 with the platform's wire resistance and capacitance,
timed with the kit's SS Liberty: 73 ps a stage. The hub lies at the south-west
corner and the clock pin of slice 3 about 660 um east of it, so a control wire
to the farthest slice is taken as 700 um, 350 ps.

The timing of each bus segment follows from these figures, as listed below.
Arrival counts from the mean clock edge to the capturing pin. The room left is
what remains of the 970 ps period less setup uncertainty for the capture and
for the logic in front of it.

=======  ===============================  ===========================================  ========  ===========
Segment  From, to                         Path                                         Arrival   Room left
=======  ===============================  ===========================================  ========  ===========
F2       Prefetcher register, ST2         100 + 25 + 250 + 25 + 250 + 25               675 ps    295 ps
F2       Prefetcher register, slice 1     100 + 25 + 250 + 25                          400 ps    570 ps
F3       ST2, slice 3                     100 + 25 + 250 + 25                          400 ps    570 ps
R1       Slice 3 lane register, ST2       100 + 25 + 250 + 25                          400 ps    570 ps
R2       ST2, prefetcher                  100 + 25 + 250 + 25 + 250 + 25               675 ps    295 ps
R3       Slice 1 lane register,           100 + 25 + 250 + 25                          400 ps    570 ps
         prefetcher
=======  ===============================  ===========================================  ========  ===========

F2 to ST2 is the plan's longest segment, about 710 ps once ST2's input buffer
and setup are added. R2 is as long, and its 295 ps at the prefetcher hold the
credit count update, which takes the strobes with no register in front of it.

Top ports
=========

The top's port budgets are those of the engine's specification, as listed
below. In the shift mode the functional ports keep their budgets, and the test
and reset ports take a fifth of the period.

================  =================================================  =========  =========  =============
Group             Ports                                              Input      Output     Clock
================  =================================================  =========  =========  =============
Packet buffer     ``pb_req_*``, ``pb_rsp_*``                         400 ps     400 ps     ``clk``
Handler core N    ``coreN_cmd_*``, ``coreN_ld_*``                    450 ps     450 ps     ``clk``
Ring              ``ring_in``, ``ring_out``                          5 ns       5 ns       ``ring_clk``
Scan, func        ``scan_in``, ``scan_out``                          200 ps     200 ps     ``clk``
Scan, shift       ``scan_in``, ``scan_out``                          2 ns       2 ns       ``clk``
Resets, shift     ``rst_n``                                          2 ns                  ``clk``
Resets, shift     ``ring_rst_n``                                     2 ns                  ``ring_clk``
================  =================================================  =========  =========  =============

In the functional mode the resets are asynchronous. Each reaches only the
first stage of its two-stage synchronizer, and is bounded by
``set_max_delay -ignore_clock_latency`` to the period that samples it (1000 ps
for ``rst_n``, 10 ns for ``ring_rst_n``), with its hold check removed. In the
shift mode ``test_mode`` passes the raw resets to the partition reset registers,
and they are timed as inputs.

The settings and status handshakes in the hub cross between ``ring_clk`` and
``clk``. Every path between the two clocks is bounded to 1000 ps, one core
period, and has no hold check. The held data has then settled long before its
request has passed the two synchronizer stages on the other side.

Slice ports
===========

A slice is placed four times, so each budget covers the worst of the four
positions. The budgets are listed below, with their derivation.

======================  ==========================================  =========  =========  ==============================================
Group                   Ports                                       Input      Output     Derivation
======================  ==========================================  =========  =========  ==============================================
Handler cores           ``coreK_cmd_valid``, ``coreK_cmd_data``     490 ps                450 ps of the top port, plus 40 ps
Handler cores           ``coreK_cmd_ready``, ``coreK_ld_*``                    490 ps     450 ps of the top port, plus 40 ps
Fill, west              ``fill_in_*``                               400 ps                Latest in slice 1 or 3: register 100, channel
                                                                                          25, one feedthrough 250, channel 25
Fill, east              ``fill_out_*``                                         320 ps     970 ps less the 400 ps arrival and the 250 ps
                                                                                          feedthrough
Return, east            ``ret_in_*``                                400 ps                Latest in slice 0: ST2 register 100, channel
                                                                                          25, slice 1 feedthrough 250, channel 25
Return, west, lane 0    lane 0 of ``ret_out_*``, the lane register             870 ps     Register to pin 100 ps
Return, west, others    lanes 1 to 3 of ``ret_out_*``                          320 ps     As ``fill_out``
Control                 ``rst_n``                                   450 ps                Hub register 100, south strip to slice 3 350
Control                 ``sts_error``                                          450 ps     South strip 350, hub logic and setup 100
Scan, func              ``scan_in``, ``scan_out``                   240 ps     240 ps     200 ps of the top port, plus 40 ps
Scan, shift             ``scan_in``, ``scan_out``                   2040 ps    2040 ps    2 ns of the top port, plus 40 ps
======================  ==========================================  =========  =========  ==============================================

The feedthrough budget holds in every position. In slice 0 the fill bus
arrives at 125 ps and leaves by 375 ps, so slice 1 sees it at 400 ps. In
slice 1 it leaves by 650 ps and reaches ST2 at 675 ps. The lane register of
slice 1 reaches the pin by 100 ps, so slice 0 sees it at 125 ps on its
``ret_in``, within the 400 ps that the slice allows.

Prefetcher ports
================

The prefetcher sits at the west end, over the hub. Its budgets are listed
below. The return lanes arrive by the distance of the slice that drives each.

======================  ==========================================  =========  =========  ==============================================
Group                   Ports                                       Input      Output     Derivation
======================  ==========================================  =========  =========  ==============================================
Packet buffer           ``pb_req_ready``, ``pb_rsp_*``              440 ps                400 ps of the top port, plus 40 ps
Packet buffer           ``pb_req_valid``, ``_addr``, ``_tag``                  440 ps     400 ps of the top port, plus 40 ps
Fill                    ``fill_out_*``                                         870 ps     Fill output register to pin 100 ps
Return, lane 0          lane 0 of ``ret_in_*``                      125 ps                Slice 0 lane register 100, channel 25
Return, lane 1          lane 1 of ``ret_in_*``                      400 ps                Slice 1 register 100, channel 25, slice 0
                                                                                          feedthrough 250, channel 25
Return, lanes 2 and 3   lanes 2 and 3 of ``ret_in_*``               675 ps                ST2 register 100, channel 25, slices 1 and 0
                                                                                          with their channels 550
Control                 ``rst_n``, ``cfg_*``                        125 ps                Hub register 100, channel 25
Control                 ``sts_ecc_*``                                          125 ps     Channel 25, hub capture and setup 100
Scan, func              ``scan_in``, ``scan_out``                   240 ps     240 ps     200 ps of the top port, plus 40 ps
Scan, shift             ``scan_in``, ``scan_out``                   2040 ps    2040 ps    2 ns of the top port, plus 40 ps
======================  ==========================================  =========  =========  ==============================================

Lane ``k`` of a return vector is bit range ``[W*k+W-1 : W*k]`` of each field,
with the field widths ``credit`` 4, ``valid`` 1, ``core`` 2, ``epoch`` 2,
``addr`` 24 and ``beats`` 11.

Clock insertion window
======================

The budgets above hold only while every register sits close to the mean clock
arrival. A register clocked later than the mean by a given time loses that
time on its output paths and gains it on its inputs. The clock tree is
therefore built to the window listed below.

==============================================  ==================  ===========
Figure                                          Plan                Limit
==============================================  ==================  ===========
Trunk taps (partitions, hub, ST2)               300 to 330 ps       
Spread of the taps                              20 ps               
Tree below a tap, each partition and top tree   170 to 220 ps       
Flat insertion, clock pin to every flop, SRAM   470 to 550 ps       600 ps
Flat skew                                       80 ps               100 ps
==============================================  ==================  ===========

The 80 ps of skew lie within the 100 ps limit. Sign-off also holds every
register on a port path within 50 ps (5% of the period) of the mean arrival.

IR drop
=======

The static drop is limited to 3% per rail, 18.9 mV at 0.63 V. The drop inside
a partition adds to the top's drop up to its supply pins, so the limit is
split as listed below.

==========  ========  ========  ====================================
Level       Share     Drop      Path
==========  ========  ========  ====================================
Partition   0.8%      5.0 mV    M6 supply pins to every cell
Top         2.2%      13.9 mV   Bumps to the partition supply pins
Total       3.0%      18.9 mV
==========  ========  ========  ====================================

Cell and area estimates
=======================

The planned sizes and the room that the floorplan leaves for standard cells
are listed below. The cell ceiling of each level's limits is twice its
estimate. The standard cell area is the area placed at the target utilization,
less the macros, and holds taps, scan and repair as well as the logic.

==========  ===============  ========  ====================================  ===============  ===========  ================
Level       Cells, estimate  Ceiling   Macros                                Core area, um²   Utilization  Cell area, um²
==========  ===============  ========  ====================================  ===============  ===========  ================
slice       22,000           44,000    8 x ``fakeram7_64x256``, 12,449 um²   31,680           52%          4,025
prefetch    20,000           40,000    8 x ``fakeregfile_64x64``, 1,873 um²  9,360            54%          3,182
top         12,000           24,000    5 partitions                          outline          outline
==========  ===============  ========  ====================================  ===============  ===========  ================

The layout flow set the outlines again from the first synthesis, as the
Allanite-PWE Floorplan derives: slices of 176.148 x 159.030 um, a prefetcher
of 62.100 x 133.110 um and a die of 838.404 x 176.310 um. The strip wire to
slice 3 stays near 700 um in that outline.

The first synthesis at SS (``make synth-LEVEL``) gave the figures below, with
``ALIGN_LANES`` = 4. Cell area leaves out the macros, and the slack is the
synthesis estimate of the layout at 1000 ps. The top is counted with
the partitions as black boxes, so its figure holds the hub and ST2 alone.

==========  ======  ==========  ===============  ==============  ====================
Level       Cells   Registers   Cell area, um²   Of estimate     Slack, estimate
==========  ======  ==========  ===============  ==============  ====================
slice       11,998  2,887       1,785            55%             met, 5 ps
prefetch    13,800  4,285       2,132            69%             met, 1 ps
top         2,281   917         359              19%             met, 45 ps
==========  ======  ==========  ===============  ==============  ====================
