..
   ============================================================================
   r20_top_clock.rst: the top's clock, SLVT share and router markers at 833 ps
   ============================================================================

=========================================================
r20: the top's clock, SLVT share and router markers
=========================================================

Every level was laid out with ``make layout-all`` at 833 ps, first at
20c10d4 and then with each change below, in the top's own build folder. The
figures were read by the project's checks on the layouts' own extraction
(``make flat-timing insertion-skew bus-plan slvt-share`` with the 1200 MHz
constraints), and the classes by ``checks/flat_classes.tcl`` with the flat
timing's inputs. Hold by class was read by a copy of that script with min
paths, kept in the build folder. The last layouts, at 0b655d1, gave the same
figures as the run that first carried all three changes.

Before and after
================

The figures at 20c10d4 and at 0b655d1 are listed below. Setup is at SS and
hold at FF, func mode.

=========================================  ==============  ==============
Figure                                     20c10d4         0b655d1
=========================================  ==============  ==============
Setup, error event into ``error_pulse``    +41.1 ps        +41.1 ps
Setup, ``pb_req_ready``                    -57.9 ps        -47.3 ps
Setup, handler ``cmd_valid``               -12.0 ps        +14.0 ps
Setup, handler ``cmd_data``                +13.6 ps        +30.8 ps
Setup, packet buffer response              +88.9 ps        +72.3 ps
Setup, registers to top outputs            +90.2 ps        +67.4 ps
Setup, into prefetcher registers           +54.7 ps        +54.7 ps
Setup, into slice registers                +41.1 ps        +41.1 ps
Setup, into top registers                  +133.8 ps       +192.9 ps
Setup, into station registers              +255.5 ps       +125.8 ps
Hold, handler ``cmd_valid``                +0.8 ps         +5.1 ps
Hold, handler ``cmd_data``                 +1.0 ps         +3.8 ps
Hold, packet buffer response               +6.6 ps         +9.7 ps
Hold, registers to top outputs             -2.4 ps         +7.3 ps
Hold, worst of the other classes           +6.5 ps         +6.5 ps
Flat insertion, SS                         468.8 to 534.6  462.9 to 524.9
Flat skew, SS and FF                       65.8, 58.4 ps   62.0, 47.3 ps
Slice means at FF, spread                  22.8 ps         7.8 ps
Top SLVT share                             48.94%          1.27%
Top router markers                         78              15
=========================================  ==============  ==============

The skew of each level at SS is unchanged inside the partitions (50.8 ps in
a slice, 37.4 ps in the prefetcher) and 22.4 ps among the top's own
registers (16.4 ps before). Sign-off's timing and clocks checks were run on
the top at 0b655d1 with a copy of its configuration that reads the 1200 MHz
limits and constraints. Clocks passed with a port skew of 19.5 ps (the
window is 41.7 ps), a clock skew of 28.7 ps and a clock slew of 33.5 ps.
Hold passed by 2.9 ps at FF, and setup missed by 21.2 ps on ``pb_req_ready``
alone.

Causes and changes
==================

**SLVT share (63ad0dd).** The top's setup repair works against the budget
views, which it cannot meet on the port paths, and it swapped 5,286 cells to
SLVT in one pass. Hold repair then made SLVT hold cells of the port buffers.
SLVT is now on the top's dont-use list and is lifted only while the tree
builder runs. The budget views then read worse (the top's own setup TNS
after the tree went from -1.0 ns to -42 ns), but the flat paths kept their
room, and the ``cmd_valid`` inputs gained, because the top's input cells no
longer come out sized up for setup and then padded again for hold.

.. code-block:: text

   20c10d4  input495 BUFx6f_SL 15.2, hold4887 HB1xp67_R 56.8   -> -12.0 ps
   0b655d1  input132 HB1xp67_L 46.8                            -> +14.0 ps

**Tap balance at FF (7c2cb35).** The taps were level at SS (298.5 to
313.3 ps) but spread over 23.2 ps at FF, because the taps near the split took
six BUFx2 delay cells each, whose delay falls to 0.60 of its SS value at FF,
while the far taps wait on trunk wire, which falls only to 0.72. A tap now
hangs on the next trunk node away from the split, within a pitch, while it
stays under its aim. The station and slices 1 and 2 moved, with four, four
and two delay cells left.

**Router markers (0b655d1).** The 63 cut shorts lay at partition pins, where
the top's via sat exactly on the block's own cut, which the abstract carried
as an obstruction without a net. Those cuts are now written in the pin's
port. The 15 markers left are M5 spacing between handler port pins at the
die edge and the M7 straps' via stacks to the edge rails (for example
``core3_ld_data[6]`` at x = 201.6 um against VSS).

Tried and not kept
==================

The slice's handler input registers were clocked ahead of the mean. The head
and skid gates drove their 26 registers each without a tree buffer, and the
valid and ready registers hung one level up, with a guard that kept every
group within 35 ps of the mean and over the window. The command registers
moved from 17 to 25 ps behind the mean to about level with it, and the
valid registers to 20 to 23 ps ahead. Flat ``cmd_valid`` setup rose to
+17.0 ps and flat hold to +6.0 ps, but the slice padded the ``cmd_data``
inputs with more hold cells than before (146.7 ps against 105.7 ps at SS on
the worst path, whose hold slack at FF was then +33 ps), and ``cmd_data``
setup fell to -1.7 ps. Lifting the gates one level as well left the tree's
earliest register at 166.5 ps, under the window, and the flow stopped there.

Still open
==========

* The top's own registers are not yet level with the partitions' at FF: the
  station's mean is 317.4 ps against 335.8 ps for the partitions (331.0 and
  341.7 ps before). Its tree is made of delay cells and gates alone, and the
  balance sees SS only.
* The slice's port register advance, with the cause of the extra hold cells
  on the ``cmd_data`` inputs found first.
* The 15 M5 spacing markers at the die edge.
* ``pb_req_ready`` waits for the scheduler's RTL change.
* Not run: sign-off of the partitions, and the 1000 MHz constraints on these
  layouts.
