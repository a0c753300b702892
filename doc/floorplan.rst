..
   ============================================================================
   floorplan.rst: floorplan, power grid and clock plan of the engine
   ============================================================================

======================
Allanite-PWE Floorplan
======================

.. sectnum::
   :suffix: .

Die
===

The engine is a row of hardened partitions under a thin top level. The
prefetch partition stands at the west end over the hub, against the packet
buffer, and the four window slices follow it to the east. The top's own cells
sit in strips around the row, in the hub and in the station channel between
slices 1 and 2. Every partition is placed in its own orientation (R0), so that
the fill and return buses join neighbouring partitions with straight wires
across the channels.

.. image:: images/pwe_top_placed.png
   :width: 100%

The regions of the die are listed below, as the floorplan stage places them
from the content of the routed partitions (layout at 7b846cd). The origin is
the southwest corner.

=====================  ======================  =======================================================
Region                 Size, um                Contents
=====================  ======================  =======================================================
Die                    801.630 x 187.650       The engine, 4.27:1, 150,426 um²
West strip             18.432 wide             Packet buffer and ring port buffers, clock and reset pins
South and north strip  8.640 high              Handler and scan port buffers; the clock trunk runs south
Hub                    62.208 x 25.920         Ring node, transfers, reset synchronizers, clock root
Prefetcher             62.208 x 144.450        ``u_prefetch`` at (18.432, 34.560)
Slices                 167.022 x 170.370       ``u_slice0`` to ``u_slice3`` at x = 90.432, 267.264, 452.736, 629.568
Plain channels         9.792, 9.810, 9.810     Between the prefetcher and slice 0 and between slices 0 and 1, 2 and 3
Station channel        18.450 wide             ST2, between slices 1 and 2
East channel           5.040 wide              Wires to slice 3's east pins
=====================  ======================  =======================================================

Partitions route on M1 to M6 and the top on M1 to M7, with M7 used only in
the strips and channels, since it is the only layer above a partition and it
runs north to south. M8 and M9 carry power only.

The floorplan serves both speed grades unchanged. The layouts of release 2.0
are built on it with ``clk`` at 833 ps, and the figures measured on layouts in
this document come from earlier layouts built at 1000 ps, as each names.

Sizes
=====

The outlines are sized on what the routed partitions hold, cells, taps and
macros, because the clock tree, hold padding and repair add cells after
placement. The growth from the scan netlist's cell area to the routed cells
and taps is taken from the last routed layout, and the outlines are then
held to the utilization targets of the specification (52% in the slice, 54%
in the prefetcher) within one point, and to the die area goals (28,700 um²
for a slice, 9,000 um² for the prefetcher and 151,500 um² for the die).

Window slice
------------

The slice width follows from its SRAMs. A row holds two cores, each with its
even SRAM, an aligner channel and its odd SRAM, so the width is four SRAM
widths (33.25 um each), two aligner channels, 1.5 um between the two pairs
and 0.8 um at each edge. The aligner channel is 15.45 um, the least that
leaves a row piece of 14.45 um between the 0.5 um halos of the two SRAMs.
Rows of 14 um inside their end caps are the shortest that get a tap, and a
narrower channel would lose its rows and become a plain channel. Its width
sets the slice width at 167.022 um on the site grid, against 176.148 um with
the 20 um channels of the first layout.

The height follows from the routed content. The derivation is listed below,
with the content measured on the routed slice of the first layout.

==============================================  ==============
Quantity                                        Value
==============================================  ==============
Macro area, 8 x ``fakeram7_64x256``             12,448.8 um²
Scan netlist cell area                          1,995.4 um²
Growth to routed cells and taps                 1.245
Routed content, planned                         14,932.9 um²
Width                                           167.022 um
Height for 52.5%                                170.30 um
Height on the row grid                          170.370 um
Slice area                                      28,455.5 um²
Routed content, as built                        14,904.0 um²
Routed utilization, as built                    52.38%
==============================================  ==============

The slice is sized for 52.5% rather than 52.0%. At 52.0% it would take
28,717 um² and the die about 151,700 um², both over their goals, and at 52.2%
the prefetcher below it could not keep three bands of tapped rows within its
own goal. Each SRAM row lies 8.0 um from its edge, which leaves a spine of
59.77 um between the halos of the two rows. The spine must also hold the 705 fill and return pins of one
edge, which needs 40.3 um, so the pins do not bind at this size.

Prefetch partition
------------------

The prefetcher stands in a column as high as a slice, on top of the hub, so
its height is the slice height less the 25.92 um hub. Its width follows from
the 54% target, but the two staging columns need three bands of tapped rows
beside them, which sets a least width, and that binds.

==============================================  ==============
Quantity                                        Value
==============================================  ==============
Macro area, 8 x ``fakeregfile_64x64``           1,872.6 um²
Scan netlist cell area                          2,444.1 um²
Growth to routed cells and taps                 1.2125
Routed content, planned                         4,836.2 um²
Height, slice less hub                          170.370 - 25.920 = 144.450 um
Width for 54%                                   62.00 um
Least width, two columns and three row bands    62.18 um
Width on the site grid                          62.208 um
Prefetcher area                                 8,986.0 um²
Routed content, as built                        4,859.6 um²
Routed utilization, as built                    54.08%
==============================================  ==============

The least width holds two 8.36 um columns, three row bands of 14.45 um (14 um
inside the end caps and the site grid), four 0.5 um halos, and two sites for
rounding the columns onto the grid.

Top
---

The die is the row of partitions with the top's strips and channels, which
keep the widths of the first layout: the 18.432 um west strip, two 8.64 um
strips, three plain channels of about 9.8 um, the 18.45 um station channel
and the 5.04 um east channel, 71.3 um of width in all. With the slices above,
the die comes to 801.630 x 187.650 um, 4.27:1 and 150,426 um². A slice
narrower than this gives a die nearer 4:1 but larger in area, because the
strips and channels grow with the height, and a wider one passes 4.3:1.

The hub height is 25.92 um, 96 rows, chosen as a multiple of both the row
height and the 0.192 um pitch common to the M4 and M6 tracks. The prefetcher's
origin then lies on those tracks too, and its east pins meet the slice pins
at the same height. Partition origins lie on a 0.576 um grid in x and a
0.192 um grid in y, which keeps every track from M3 to M7 of a partition on
the top's tracks. The channels are the plan's widths rounded to that grid,
down for a plain channel and up for the station channel.

Window slice
============

.. image:: images/pwe_slice_placed.png
   :width: 60%

Macros
------

Cores 0 and 1 sit in the north row and cores 2 and 3 in the south row, each
beside its handler ports. A pair is the even SRAM mirrored with its pins east,
the aligner channel, and the odd SRAM with its pins west. Both rows turn the
end of the SRAM that holds the address, enable and clock pins towards the
spine, where the command and fill logic drive them, and the end with the read
data towards the handler port registers at the edge. The placements are
listed below.

======================  ==================  ===========  ============================
SRAM                    Origin, um          Orientation  Pins
======================  ==================  ===========  ============================
Core 0 even             (0.810, 115.560)    R180         East, address south
Core 0 odd              (49.518, 115.560)   MX           West, address south
Core 1 even             (84.240, 115.560)   R180         East, address south
Core 1 odd              (132.948, 115.560)  MX           West, address south
Core 2 even             (0.810, 8.016)      MY           East, address north
Core 2 odd              (49.518, 8.016)     R0           West, address north
Core 3 even             (84.240, 8.016)     MY           East, address north
Core 3 odd              (132.948, 8.016)    R0           West, address north
======================  ==================  ===========  ============================

Each SRAM row is moved by less than half a track from its planned place, so
that the M4 pins of every SRAM lie on M4 tracks, because the router finds no
access to a pin between two tracks. The SRAMs are found by their instance names, which hold the core
(``u_core0`` to ``u_core3``) and the bank (``u_sram_even``, ``u_sram_odd``),
and their positions are computed from the sizes in their abstracts.

Rows
----

Every SRAM has a 0.5 um halo. Rows remain in the spine, in the two 15.45 um
aligner channels of each row (14.45 um of rows or more, since each odd SRAM
is rounded outwards onto the site grid) and in the 8 um port bands
between each SRAM row and its edge. A row piece that would be shorter than
14 um inside its end caps is removed when the rows are cut, because it would
get no tap, so no cell can be placed beside an SRAM in a narrow gap.

Pins
----

The pins are placed by interface, as listed below. The west and east spine
pins of a bus bit stand at exactly the same height and on the same layer, so
abutting copies join with straight wires. Return lane 3 of ``ret_out_*`` has
no east partner.

===============================  ======  ==========  ==========================================
Interface                        Edge    Layer       Place
===============================  ======  ==========  ==========================================
``fill_in_*``, ``ret_out_*``     West    M4, M6      Middle of the spine, every other track
``fill_out_*``, ``ret_in_*``     East    M4, M6      Level with their west partners
``core0_*``, ``core1_*``         North   M5          Beside the core's pair, in port order
``core2_*``, ``core3_*``         South   M5          Beside the core's pair, in port order
``clk``                          South   M5          Middle of the south edge
``rst_n``, ``sts_error``, scan   South   M5          Beside the clock pin, two tracks apart
===============================  ======  ==========  ==========================================

Pins keep 0.2 um clear of the power straps of their layer (M6 at the east and
west edges, M5 at the north and south edges). At 0.1 um, an M6 pin just below
an M6 strap had no access for the router. Every pin is placed inside the die,
against its edge.

Prefetch partition
==================

.. image:: images/pwe_prefetch_placed.png
   :width: 25%

The eight staging SRAMs stand in two columns of four, centred in the height.
Each SRAM stands at least 0.1 um above the one below it, and is then moved up
until its M4 pins lie on M4 tracks, so the SRAMs of a column stand 0.128 um
apart (origins at y = 10.560, 38.688, 66.816 and 94.944 um). Abutting SRAMs
had their pins between tracks, and a gap of 0.032 um broke the M4 spacing
rule between their edge shapes. The west column (SRAMs 0 to 3) is mirrored with
its pins east, and the east column (SRAMs 4 to 7) has its pins west, so both
face the middle band, where the shared slot addresses and the write and read
data meet. The west band holds the response input register and the ECC
pipeline next to the packet buffer pins, and the east band holds the fill
output register next to the fill pins. The staging SRAMs have a 0.5 um halo,
and the bands are set so that every row piece keeps 14 um between its end
caps, as listed below.

==========================  =============  ====================================
Part                        Width, um      Contents
==========================  =============  ====================================
West band                   15.012         Response register, ECC
West column, SRAMs 0 to 3   8.360          Origin x = 15.012, MY
Middle band                 15.400         Slot addresses, write and read data
East column, SRAMs 4 to 7   8.360          Origin x = 38.772, R0
East band                   14.968         Fill output register, return lanes
==========================  =============  ====================================

The 512 fill output registers drive their pins through a single inverter
within the 100 ps that the budget keeps for register and wire at 1000 MHz.
At 1200 MHz the plan's figure scales to 83 ps. Placed freely,
some stood 14 um from the edge and needed a buffer, and missed by 5.5 ps, so
they are held in an inclusive region 12 um deep along the east edge, from
3 um below the lowest ``fill_out_*`` pin to 3 um above the highest
(x = 50.1 to 62.1 um, y = 30.1 to 66.7 um).

The pins are placed as listed below.

=====================================  ======  ======  =====================================================
Interface                              Edge    Layer   Place
=====================================  ======  ======  =====================================================
``pb_*``                               West    M4, M6  Over the whole edge, 2 um from the corners
``fill_out_*``, ``ret_in_*``           East    M4, M6  Level with the slice's west pins, 25.92 um lower
``clk``                                South   M5      Middle, x = 31.068 um, facing the hub
``rst_n``, ``cfg_*``, ``sts_*``, scan  South   M5      Beside the clock pin
=====================================  ======  ======  =====================================================

Top
===

The partitions are placed from their abstracts, and every top port that
feeds a single partition pin is placed on the die edge in line with it, on
the same layer. The packet buffer ports thus stand at the prefetcher's pin
heights on the west edge, and the handler and scan ports of each slice above
and below its pins. The clocks, resets, ring ports, ``scan_en`` and
``test_mode`` stand at the south end of the west edge, beside the hub, and the
top's own scan chains 40 and 41 on the south edge under the hub.

The hub's logic is placed in the hub box and the station's in the station
channel. Each box takes the instances under its hierarchy name (``u_hub``,
``u_st2``) and the unnamed logic between them, which synthesis leaves without
a hierarchy name: a cell joins when most of the cells on its nets of 16 pins
or fewer are members already, in four passes. Each slice's reset register in
the hub, with the inverter that it drives, is placed instead in a box 10.8 um
wide in the south strip under the slice's ``rst_n`` pin, ahead of the hub's
box. The slice's reset gates its handler ready and valid outputs within the
cycle, so the register must reach the pin about 100 ps after the mean clock
edge.

In the slice, the gates by which ``rst_n`` holds the handler ports low take it
from an ``INVx8`` SLVT of their own at the pin, on the port's own net, and
repair buffers the wire from there to the handler pins on both edges.

Every switching port has a buffer or an inverter alone on its net. The top
buffers all of its ports. A partition keeps the buffer or inverter that
synthesis left at a port, and adds a ``BUFx4f`` LVT where the port's net
reaches logic, more than one cell, or a cell that also drives another port
(a lone feedthrough buffer). The slice's return inputs take a ``BUFx12f``
SLVT there instead, since that buffer drives the feedthrough wire across
the slice (r25); on the 530 fill inputs as well it took the routed
utilization over its target (r26). The added buffers are kept as placed through
repair. After global placement each port's cell is moved to its pin, so
that a partition pin presents a few femtofarads to the top (up to 32 fF of
feedthrough wire before). The nets that join two partition pins directly
(the fill and return buses across the plain channels) are kept as plain
wires, because a repair buffer on them could only be placed in a distant
strip. The plain channels and the east channel have no rows, and the
first channel's blockage starts above the hub, whose rows run on under it.

Power grid
==========

The static IR drop limit of 3% per rail is shared as 0.8% inside a partition
and 2.2% at the top, as the Allanite-PWE Specification gives in its section on
power and IR drop. Sign-off counts each SRAM's current as its Liberty power
plus the specification's own figure for it at full rate (3 mW for a window
SRAM and 1 mW for a staging SRAM at 1000 MHz, 3.6 mW and 1.2 mW at 1200 MHz),
so the drop is judged on more current than the specification assumes. At 1000
MHz that came to about 5.8 mW for a window SRAM and 6.6 mW for a staging SRAM,
and the limits hold on that higher figure. At 1200 MHz it comes to about
7.0 mW for a window SRAM and 7.9 mW for a staging SRAM. The grids, which serve
both grades, are listed below. Each pair of straps is a VDD and a VSS strap,
with the spacing between them.

==========  =====  ============  ==========  ========  =========  ==================================
Level       Layer  Direction     Width, um   Spacing   Pitch, um  Joins
==========  =====  ============  ==========  ========  =========  ==================================
Partition   M1     Rails         0.018       none      0.54       Cells, to M2
Partition   M2     Rails         0.018       none      0.54       M1, to M5
Partition   M5     North-south   0.120       0.072     5.4        SRAM M4 pins, M2, M6
Prefetcher  M5     Over SRAMs    0.120       0.072     0.54       Staging SRAM M4 pins, M6
Prefetcher  M5     Bands         0.120       0.072     2.7        M2, M6
Prefetcher  M6     East-west     0.288       0.096     5.4        Supply pins, outside the pin rows
Partition   M6     East-west     0.288       0.096     10.8       Supply pins of the partition
Top         M1     Rails         0.018       none      0.54       Top cells, to M2
Top         M2     Rails         0.018       none      0.54       M1, to M7
Top         M7     North-south   0.288       0.096     10.8       Partition M6 pins, M2, M8
Top         M8     East-west     0.960       0.960     21.6       M7, M9
Top         M9     North-south   1.600       23.400    50.0       Bumps, supply pins of the top
==========  =====  ============  ==========  ========  =========  ==================================

The M2 rails lie over the M1 rails, as in the kit's own grid, and the straps
join the rails from M2. With M1 rails alone, the grid's V1 cuts under each
strap had an M2 pad of only 5 nm at their ends, and a pin via on the next M2
track broke the corner spacing rule of V1 (V1.S.3, 18 markers in the slice).

The SRAM supply pins are M4 stripes across each macro, and the partition's M5
straps cross them and join them with vias. A staging SRAM of the prefetcher
is 8.36 um wide, so the core straps cross it only once or twice, and its
current, about 10 mA at 0.63 V on the sign-off figure above, passed a few
vias to M6 (3.8% of drop at sign-off).
Each staging SRAM therefore has M5 straps of its own, sixteen pairs on a
0.54 um pitch. With eight pairs on a 1.08 um pitch, the SRAMs in the middle of
each column, which meet only two of the partition's M6 straps, dropped 0.81%
at 1200 MHz.

The prefetcher's west band holds the packet buffer port buffers and the ECC,
and its east band the fill output registers and the root buffers of their
clock tree, which draw most of its current. The west edge's VSS strap has no
vias where the packet buffer pins stand on M4, so those rails ran 5.4 um to a
strap. With one via stack every 5.4 um, these bands dropped up to 1.15% at
1200 MHz, so they have a strap pair halfway between the core straps as well,
except within 10 um of the fill output pins' edge. With a pair 5.4 um from
that edge, the fill outputs missed setup by 42.7 ps at the first global
route, against 4.2 ps without it, and the ECO's reroute left router markers. The middle band holds the
south edge pins on M5 and gets no such straps, but a pair stands 0.12 um from
the east halo of the west column, where the rails beside the column
otherwise ran 3.2 um to the first core strap. At the spacing rule's 0.072 um
from the halo, the nearer strap was cut along the whole column.

The prefetcher also has an M6 pair halfway between the core M6 straps in
every row that holds no signal pin on its east or west edge, below 38.9 um
and above 95.1 um. These pairs are supply pins like the core straps. The
grid script places every added pair from the SRAM and pin positions, and
leaves out any that would meet a pin of its layer.

The partition's M6 straps are its supply pins. The prefetcher's M6 straps
start 7.38 um from its origin, so that across the 25.92 um hub they lie level
with the slice straps, which start at 0.9 um. The vias between the top's M7
straps and the partitions' M6 pins have a cut pitch of 0.34 by 0.08 um,
because the default arrays stand closer than the cut spacing rule of V6
allows. At the top, the bumps on a 50 um pitch for
each rail feed the M9 straps.

Clock plan
==========

``clk`` enters at the south end of the west edge. A trunk of placed buffers in
the south strip, on M6 with double width and spacing, feeds one tap for each
partition's clock pin, one for the hub, one for ST2 and one for each slice's
reset register. The slice clock pins
are at the middle of their south edges and the prefetcher's at the middle of
its south edge, facing the hub, so every tap lies at the south strip. The
targets of the tree, which are the same in both speed grades, are listed
below.

==================================  ==================
Quantity                            Target
==================================  ==================
Trunk to every tap                  300 to 330 ps
Tap to tap                          within 20 ps
Tree below a tap                    170 to 220 ps
Flat insertion, pin to every flop   470 to 550 ps
and SRAM (limit 600 ps)
Skew (limit 100 ps)                 80 ps at most
==================================  ==================

The top's own registers (hub, ST2 and the slice reset registers) get trees
of the same insertion as a partition's, so that they are clocked with the
partition registers that they exchange data with.

Partition trees
---------------

Each partition's tree is built from its clock pin with SLVT buffers
(``BUFx8``, ``BUFx12f`` and ``BUFx16f``, the last at the root), aiming at a
slew of 70 ps at the registers, with clock wires estimated by the M5 values
and the root nets on a non-default rule. With RVT and LVT buffers the slice's
tree came out at 345 and 240 ps. The tree builder aims at a skew of 15 ps in
the slice and 35 ps in the prefetcher, and these are aims, not limits. The
prefetcher's fill output registers are clocked ahead of the mean arrival on
purpose: their gate is an ``ICGx4`` moved above the root buffer, once the
root's delay buffers are in, because their output budget leaves only 100 ps
for register and wire at 1000 MHz, and less at 1200 MHz, and their gated
branch was otherwise the latest of the tree. The slice's clock gates are
all swapped to ``ICGx1`` SLVT before its tree is built, so that the builder
balances them as they stay: the handler inputs end at the command gates'
enables, whose setup at SS is 34 ps in SLVT against 57 ps in the
synthesized RVT gate (r25). The slice's return lane gate, an ``ICGx4``, is
clocked from the net above its leaf buffer, so that the lane registers,
which drive the west return pins through one inverter, reach the prefetcher's
lane 0 inputs within their 140 ps budget: they come about 20 ps after the
slice's mean arrival, against 51 ps from the leaf (r33, r35).

The SRAM clock pins are taken off the clock net before the tree is built,
since the tree builder would give them a macro tree of their own, clocked well
before the registers. From release 2.1 each SRAM clock pin sits behind a gate
of its own, so the flow finds the SRAM through its gate and takes the gate's
clock pin off the net instead. Left on the net, the gate would be timed as a
register leaf, and its SRAM would trail the registers by the gate's delay.
Each gate is then driven by the parent of the nearest leaf of the ungated
tree, so that it is clocked with the leaf's registers without loading them,
and it is placed at its SRAM's clock pin, where it drives only the pin's own
wire. The gate is then moved up the tree, one level at a time, while that
brings the SRAM pin nearer the mean arrival of the sinks. An SRAM without a
gate gets a buffer of its own beside that leaf in the same way. In the prefetcher, the clock gate of the fill output registers
must hang on the first level of the tree, because its branch is the latest
one and those registers drive ports; the flow moves it up when the tree
builder puts it lower. A tree whose mean
arrival falls short of 200 ps gets delay cells (``BUFx2`` SLVT) at its root,
so that every partition meets the trunk at about the same latency.

The trees as built in r31 are listed below, as late arrivals at SS from the
first cell on the clock pin's net, derates included, after repair.

==========  =====  ==============  =========  ======  =======  ===========
Level       Sinks  Insertion, ps   Mean, ps   Depth   Buffers  Root delays
==========  =====  ==============  =========  ======  =======  ===========
Slice       2,895  184.7 to 210.8  190.9      5 to 7  132      0
Prefetcher  4,293  179.3 to 218.4  188.9      6       94       2
==========  =====  ==============  =========  ======  =======  ===========

Every register lies inside the window. The SRAM clock pins, counted from the
clock pin, land 5.5 ps under to 13.1 ps over the registers' mean arrival in
the slice and 15.6 to 29.6 ps over it in the prefetcher, where the move up
the tree stops a level under the root. The flat insertion and skew,
which count every SRAM clock pin, are given in the Allanite-PWE Own Checks.

SRAM clock gates
----------------

An SRAM clock pin is 25 fF with a slew limit of 227 ps. The register gates'
``ICGx1`` drives it in about 122 ps with 255 ps of slew at SS even in SLVT, so
each SRAM clock pin has an ``ICGx5`` gate, synthesized in RVT and taken in
SLVT by the clock tree step, whose swap of the register gates to ``ICGx1``
leaves it alone. The routed gates' delay from clock to gated clock and the
slew at the SRAM pins are listed below for each corner, as ``make
sram-gates-LEVEL GATES_STAGE=final GATES_CORNER=CORNER`` reads them on the
flow's extraction in r31, with the enable slack of the worst gate.

==========  ======  =====  =============  =============  ==================
Level       Corner  Gates  Delay, ps      Slew, ps       Worst enable, ps
==========  ======  =====  =============  =============  ==================
Slice       SS      8      43.1 to 48.0   44.3 to 45.8   +161.4
Slice       TT      8      30.6 to 34.4   30.4 to 31.7   +349.8
Slice       FF      8      23.5 to 27.0   23.0 to 24.4   +455.9
Prefetcher  SS      16     45.2 to 47.2   44.6 to 45.1   +210.3
Prefetcher  TT      16     32.0 to 33.5   30.6 to 31.0   +401.7
Prefetcher  FF      16     24.6 to 26.0   23.2 to 23.7   +507.1
==========  ======  =====  =============  =============  ==================

The enable must meet the gate's setup at the gate's clock pin, one gate
delay ahead of the SRAM's edge. Gate delay and gate setup are budgeted at
110 ps at SS on that path, and the gates take the SRAMs' own enables.

Top trunk
---------

The trunk is built by script. A feed runs from the clock port along the
south strip (y = 4.32 um) to a split midway between the outermost taps
(x = 397.4 um), and a branch runs from the split each way. Its buffers are
``BUFx16f`` SLVT at most 100 um apart, the first beside the clock port. A
tap buffer (``BUFx12f`` SLVT) stands 2 um below each partition's clock pin,
and at the bottom of the hub box and the station channel, and is driven by
the trunk buffer that passes it. Each tap aims at the arrival that brings its
registers level with the latest ones, counting the latency below the tap: a
partition's from its timing view, where the tree is an arc of the clock pin,
and the top's own trees as built. No aim lies more than 12 ps below the
highest, so that the taps keep within the plan's spread. Every trunk and
tap net has a non-default rule of double width and spacing, which is set
before the balance, because the wide wires are faster (set after it, they
took 29 to 51 ps off the taps, the more the longer a tap's branch). Delay
cells (``BUFx2`` SLVT) between a tap and its trunk buffer bring it up to its
aim from below, one at a time, each measured, and one that leaves the tap
further from its aim is taken back. A trim then puts the LVT or RVT version
of one of its cells in place, or one more delay cell, while that brings the
tap nearer its aim (2 ps tolerance). The trunk's cells and nets are kept as
built through repair.

The hub's and the station's trees are built below their taps by the tree
builder, on the tap nets and on the outputs of ST2's two clock gates. Left to
itself, the tree builder delayed them towards the partitions' later trees for
hold, by up to 17 levels; that is turned off, and the tap balance takes its
place. The tree builder hangs ST2's clock gates below buffers of the tap's
tree, 60 ps down, so each gate is then moved back onto its tap net and
swapped for an ``ICGx4`` SLVT in place of the synthesized ``ICGx1`` RVT,
whose clock to output took 57 ps. The station's free registers are delayed
to its gated branches, and both top trees are lifted towards 200 ps by delay
cells below their taps, one at a time, measured after each, and a cell that
ends the tree above the window or further from the aim is taken back.
``ring_clk`` gets a tree of its own from its port.

The taps as built are listed below, as late arrivals at SS with derates and
placement wire estimates, after repair. The latency below a partition's tap
is its timing view's clock path at a sharp edge, and below the hub and
station taps the mean of their trees; the flat column is their sum.

===========  ========  ===========  =========  ============  =========
Tap          Tap, ps   Delay cells  Below, ps  Tree, ps      Flat, ps
===========  ========  ===========  =========  ============  =========
Hub          302.3     0            200.0      199 to 201    502.3
Prefetcher   309.1     0            194.8                    503.9
Slice 0      304.7     2            197.6                    502.3
Slice 1      302.7     6            197.6                    500.3
Station      304.6     6            197.4      195 to 203    502.0
Slice 2      305.4     4            197.6                    503.0
Slice 3      312.2     1            197.6                    509.8
===========  ========  ===========  =========  ============  =========

The taps lie within 9.9 ps (302.3 to 312.2 ps), against 22.8 ps when the
trunk's wide wires were set after the balance and the delay cells went in
by planned count. Flat insertion composed with the partitions' views comes
to 500 to 510 ps. The station's tree lies at 195 to 203 ps, against 221 to
228 ps with its gates below the tree's buffers. These figures rest on
estimated wires and on the partitions' views; the flat timing of the
extracted levels is the measure.

Scan
====

After the floorplan, every ``DFFHQNx1``, ``x2`` and ``x3`` is replaced in place
by ``SDFHx1``, ``x2`` or ``x3`` of the same threshold voltage, with its scan
enable on ``scan_en``. Until the chains are stitched, each scan input is held
on the flip-flop's own output, so that no input floats. A flip-flop without a
scan twin stops the flow. Each partition has 8 chains and the top 2, numbered
as the Allanite-PWE Integration Notes give them.

The chains are stitched after global placement. The scan flops of each clock
are split into chains of equal length by halving the group along its longer
side, each chain is matched to the scan port pair nearest to it, and its flops
are ordered from the scan input to the scan output by nearest neighbour and
then by reversing segments while the wire shortens. A chain keeps to one
clock, so no lockup latch is needed; where a chain must change clock, the flow
puts a ``DLLx1`` latch on the earlier clock between the two flops. A
synchronizer's first stage is always followed by its own second stage, so no
chain ends on a first stage. Every chain ends on a register with a reset, the
one nearest its scan output, so that no scan output is unknown after reset.
In a partition that is a register which the reset port clears: ``rst_n``
reaches its data input through its buffers and at most three cells, since
registers that synthesis names for a synchronous clear may clear on data
alone. A chain with none takes the nearest one on its clock from the chain
that has the most. Since each such move lengthens one chain, and bisection
cuts at whole flops, the chains of one clock are then balanced: the longest
gives the shortest, one flop at a time, the flop nearest to one of the
shortest's, until they are within one flop of each other (the prefetcher's
were 533 to 537 flops before, against the target of 3 apart). At the top the chains end on the hub's reset registers
and the ring node's output register. The scan output ports, tied low by the RTL, are
driven by the last flop of their chain through the port buffers that synthesis
left. ``scan_en`` reaches every scan and clock gate enable through the buffer
tree that placement repair builds, which the stitch checks (no net of it drives
more than 64 pins, and no pin sees an odd number of inverters).

The chains are listed below. ``SDFHx1`` has only an inverting output, so a
chain of an odd number of flops shifts its data out inverted.

=============  ======  ===============  ===============  ========
Level          Chains  Flops per chain  Clock            Output
=============  ======  ===============  ===============  ========
Slice          8       360 or 361       ``clk``          Inverted when odd
Prefetcher     8       535 or 536       ``clk``          Inverted when odd
Top, chain 40  1       191              ``ring_clk``     Inverted
Top, chain 41  1       726              ``clk``          True
=============  ======  ===============  ===============  ========

The top's two chains hold its own flops of each clock, so they are far
apart in length, and chain 41 sets the shift length of the engine (726
cycles against 536 in the prefetcher). Balancing them would need a lockup
latch between the two asynchronous clocks. Each level's chain table,
``build/LEVEL/scan_chains.tsv``, gives every chain's scan ports, clock,
length, lockup latches, inversions and output polarity, and the top's table
also lists the partition chains that pass through its ports, with the
inverters of the top's port buffers counted in.

Flow
====

The layout flow runs the stages below for each level, each in a session of
its own, with four threads. A stage saves its database, a DEF and a netlist,
and reruns only when the content of one of its inputs changes: its input
database, its script, the netlist or constraints that it reads, or the
settings of its stage. A stage whose output comes out unchanged leaves the
later stages as they are. The settings of each level are grouped by stage
(``FP`` and ``PIN`` for the floorplan, ``SCAN``, ``TAP``, ``PDN``, ``PLACE``
and ``REPAIR``, ``CHAIN``, ``CTS`` and ``TRUNK``, ``GRT``, ``DROUTE``,
``FILL``, ``ABSTRACT``, ``REPORT``).

============  ==================================================================
Stage         Work
============  ==================================================================
floorplan     Outline, macro and pin plan computed from the netlist, tracks
scan_swap     Scan flip-flops in place of plain ones
tapcells      Rows cut around macros, end caps and taps every 25 um
pdn           Power grid and supply pins
global_place  Port buffers (BUFx4f on the top's outputs), timing-driven
              global placement, port cells moved to their pins, repair of
              slew, load and setup
scan_stitch   Chains stitched by placement, chain table, scan enable tree
              checked, setup repaired
detail_place  Legal placement, improvement and mirroring, every cell checked
              on the rails of both supplies
report        Placed timing at SS with 5% OCV and 10% on typical-only SRAMs,
              worst paths, utilization
cts           Clock trees (partitions), or trunk, taps and the top's trees
              (top); setup and hold repair in the functional mode, hold repair
              in the shift mode
cts_hold      Hold repair at FF on placed wires, 10 ps of margin, in both modes
global_route  Global routing, which stops the flow on overflow; setup and
              hold repair on the global routes, with 10 ps of setup margin in
              the slice and 20 ps in the prefetcher for what extraction adds
detail_route  Detailed routing, antenna check, parasitics extracted for the
              ECO
eco_hold      Buffers behind the edge registers removed (the prefetcher's
              fill output registers, the top's slice reset registers), hold
              repair at FF on the extracted wires, 8 ps of margin, the
              touched nets routed again as in the ECO
eco           Repair at SS on the extracted wires: slew and load (with the scan enable free of
              its case analysis), setup and hold repaired, the touched nets'
              wires destroyed, incremental global and detailed routing; it
              passes the design on unchanged when nothing fails
hold_last     Top only: hold repair at FF once more on the extracted wires,
              of the ends that miss hold, with 8 ps of margin and no delay
              cell, HB or buffer under x4, since the repair at SS sized the
              hold cells ahead of the slices' handler inputs up to fast
              buffers (r22) and delay cells there broke setup at SS
swap          Prefetcher and top only: the threshold swaps that
              ``flow/eco/LEVEL_swaps.tsv`` lists, on the routed design
final         Fill in every row, supply check, final database, DEF and
              netlist, extraction to ``final.spef``, timing at SS
gds           Stream of the final DEF with the cells' and partitions' layouts
abstract      Abstract LEF of the routed design, with the obstructions
              cleared over each edge pin and 0.05 um behind it, the block's
              own cuts of the two cut layers beside each edge pin's layer
              within 0.3 um behind it taken from its stream, and timing
              views at SS, FF and TT from its extracted wires with the tree
              propagated, each in a session of its own and from constraints
              without driving cells
============  ==================================================================

Each stage has a make target per level (``make floorplan-LEVEL``,
``place-``, ``stitch-``, ``cts-``, ``route-``, ``eco-``, ``final-``, ``gds-``,
``abstract-`` and ``layout-LEVEL`` for all of them), and ``make layout-all``
builds the partitions and then the top. From an empty build folder it takes
8 minutes 44 seconds at commit c625a02, synthesis of the three levels
included and the partitions run one after the other, four threads each, and
its final DEFs are identical to those of the stage-by-stage runs. In the shift mode, whose 10 ns period
hides the functional setup, only the ends that miss hold are repaired, with no
margin, so that no delay is spent on paths that the functional mode times.

Hold is repaired at FF in sessions that load that corner alone, as sign-off
times each corner on its own. The SRAM pins need 50 ps of hold at every
corner, and FF is where they fail. These sessions cannot see setup at SS, so
they pad no path that has less than 100 ps of setup at FF: without that
bound, the early fill output registers of the prefetcher took hold buffers
and lost 100 ps of setup at SS. The ECO at SS comes last, so that it repairs
what the hold cells did to setup and slew. The top's sessions at FF pad with
SLVT cells alone (``HOLD_FF_FREE_CELLS`` and ``HOLD_FF_DONT_USE`` in its
settings): an SLVT buffer takes 1.6 times its FF delay at SS, the RVT and
LVT delay cells and buffers 2.3 to 2.6 times, and the top's hold cells ahead
of the handler and ready inputs lay on the partitions' tightest input
budgets (r25). SLVT stays barred from the top's other repairs.

The stream is written by KLayout with the platform's layer map, from the
final DEF, with every cell kept as an instance of its own layout. The kit
ships no layout for ``fakeram7_64x256`` or ``fakeregfile_64x64``, so both stay
empty cells, black boxes in the stream; any other cell without a layout stops
the stream. The top's stream takes in the partitions' streams. ``make
handoff`` gathers the stream, abstract, timing views, netlist, constraints
and chain table of every level under ``build/handoff/``, with the parasitics
that sign-off extracts once it has run, and lists them with their checksums.

The top is placed with both partitions as placed blocks, from their
abstracts and timing views. ``make place-ci`` runs the slice through global
placement and fails on a constraint that matches nothing, an unconstrained
endpoint, a macro that is not fixed, outside the core, off the grid or
overlapping another, and a supply pin or grid that is not connected. Its DEF
is the input of the early sign-off run.

``make check-floorplan`` holds each placed level and its settings to the
targets listed below, after showing that a bad slice floorplan fails.
``make check-routed`` holds each routed level to the same targets (utilization
is then only reported, since the tree and repairs add to it) and to the
routing and fill rules, after showing that a copy of the routed slice with a
gap in a row, a wire on M7 and a flop cut off its chain fails for each.

================================  ==========================================================
Target                            Rule
================================  ==========================================================
Utilization                       52% in the slice, 54% in the prefetcher, within 1.5 points
Rows                              None shorter than 14 um
Halos                             No cell inside a macro halo
Pins                              Each on the edge of its interface; spine pins level,
                                  and every net between two partitions joins level pins
Macro orientation                 As in the tables above
Top outline                       West strip and station channel 18 um at least, plain
                                  channels 10 um at most and without rows, strips 8 um,
                                  hub and ST2 logic inside their boxes
Layers                            Signals and pins to M6 in partitions and M7 at the top,
                                  supply wires to M6 and M9
Scan                              No plain flip-flop left; 8 chains in a partition and 2 at
                                  the top, every scan flop on exactly one, chains of one clock
                                  within 3 flops of each other, lengths and output polarity
                                  as in the chain table; at the top, every other scan input
                                  reaches one partition's scan input
Routing (routed)                  Every net of two or more pins routed, no signal wire above
                                  M6 in a partition or M7 at the top
Fill (routed)                     No gap in any row, taps kept
================================  ==========================================================

Placed results
==============

The results below were read after placement at SS with ideal clocks, on
typical-only SRAM views and estimated wires, so they are estimates (layouts
of run r08 at 869662f). Utilization here counts the placed content, which
leaves room for the tree, hold padding and repair.

=============  ====================  ======  ===========  ============  ============
Level          Size, um              Cells   Utilization  Setup WNS     Setup TNS
=============  ====================  ======  ===========  ============  ============
Slice          167.022 x 170.370     14,642  51.77%       +10.4 ps      0 ps
Prefetcher     62.208 x 144.450      15,770  50.63%       -27.3 ps      -1726 ps
=============  ====================  ======  ===========  ============  ============

The prefetcher's placed misses are its fill output paths, whose registers are
clocked early only once the tree is built.

Routed results
==============

The results below were read at SS on the routed designs of run r08, with
parasitics extracted by the layout tool's rules, 5% OCV and 10% on the
typical-only SRAMs, and hold also at FF in a session of its own. The layout
tool reads setup some 20 to 30 ps worse than sign-off (r08: slice +32.0 ps,
prefetcher +7.5 ps, top +69.6 ps). Cells leave out fill, taps and macros.

=============  ======  ===========  =========  =========  ==========  ==========  ==========
Level          Cells   Utilization  Setup WNS  Setup TNS  Hold WNS,   Hold WNS,   Router
                                                          SS          FF          violations
=============  ======  ===========  =========  =========  ==========  ==========  ==========
Slice          17,246  52.49%       +5.2 ps    0 ps       +19.1 ps    +8.3 ps     0
Prefetcher     19,914  54.02%       -4.5 ps    -105 ps    +4.8 ps     +0.5 ps     0
Top            8,380   outline      +69.3 ps   0 ps       +41.8 ps    +6.9 ps     45
=============  ======  ===========  =========  =========  ==========  ==========  ==========

Of the top's 45 router markers, 15 are M5 spacing between handler pins on
the die edge and the supply fill of via stacks under the M7 straps, and 30
are its vias on partition pins over a partition via of the same net, which
the abstract shows as an obstruction without a net. Sign-off's DRC and
routing checks pass the top.

Global routing left no overflow at any level. The setup misses of the
prefetcher in the flow's timing are ``fill_out_*`` ports, each a fill output
register and one inverter. Sign-off times these paths about 12 ps better
than the flow (+7.5 ps where the flow reads -4.5 ps at r08), after their
gate became an ``ICGx4`` above the root buffer.

Hold at FF had never been repaired, since every stage loaded SS alone. The
tree stage's session at FF found the slice at -20.6 ps and the prefetcher at
-16.6 ps before repair, mostly at the SRAM data pins. The hold cells added
about 2 points of utilization to the slice and 2.5 to the prefetcher, with
the port buffers.

The top's joins between partitions met their slew and load limits once each
partition port's cell stood at its pin: sign-off had counted 50 slew and 6
load violations on them, on partition inputs of 23 to 32 fF.

The top's nine router markers of the earlier runs came from the partitions'
abstracts. The partitions route wires on the tracks beside their pins up to
0.04 um from the edge, and the abstract merged those wires into one wide
shape that reached the edge between the pins, so the top's vias inside a pin
broke the spacing to it. The abstracts now keep the shapes near the edge
unmerged (``ABSTRACT_BLOAT`` 0, within 1 um), and the top routes without a
marker.

Sign-off's DRC of the top then found V4 and V5 spacing markers (377 and 32
in the run at 837d84f) 36 to 66 nm inside the partitions' edges, where the
top's via on an edge pin met the partition's own via behind the pin, which
the abstract did not show. A band along the partitions' edges that kept
their own vias out left their pins without access (63 cut shorts in the
slice). The abstract now shows the block's cuts near each edge pin as
obstructions on their cut layers, and the top's vias keep their spacing to
them: sign-off's DRC of the top finds no V4 or V5 marker.

The top's router reports its vias that overlap a partition via of the same
net at a pin as cut shorts with the obstruction (30 at r08), since an obstruction
has no net. The two vias are one shape in the stream, which sign-off's DRC
and routing checks pass.

At the top, the repair's buffering against switching neighbours on nets
into and over the partitions, which no limit asks for, is left out. In the
ECO at SS it put 93 buffers on the fill bus nets into ST2, and legalization
moved them into the north and south strips, 80 um from their nets: setup
went from +62.8 to -1.4 ps in the flow and to -19.2 ps at sign-off.

The routed levels are shown below: the slice and the prefetcher on M4 to M6,
and the top on M6 and M7.

.. image:: images/pwe_slice_routed.png
   :width: 45%

.. image:: images/pwe_prefetch_routed.png
   :width: 20%

.. image:: images/pwe_top_routed.png
   :width: 100%

The kit's technology LEF has no antenna rules, so the antenna check after
routing runs and finds nothing by construction. Every row is filled with
decap and fill cells of each threshold voltage, and the taps stay.

The top's supply sources are points on its M9 straps under bumps on a
50 um pitch for each rail, three rows of 17 for VDD and for VSS, written by
``make bumps`` from the routed DEF to ``build/pwe_top/power_sources.toml``
for the sign-off configuration.

IR drop, sign-off extraction, the flat timing of the hierarchy and the DRC
and LVS decks have not been run on these layouts.
