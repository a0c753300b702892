..
   ============================================================================
   r19_first_833.rst: the folded RTL at 833 ps, failing classes
   ============================================================================

=============================================================
r19: the folded RTL laid out at 833 ps, failing path classes
=============================================================

The RTL with ECO 1 folded in (7e979ef) was synthesized and laid out at every
level with the 1200 MHz constraints, at 3f5f21f, before any change for the
grade. The budget table's func_1200 column was the 1000 MHz column scaled by
833/1000, with six groups given back the room that the placed partitions
showed for their register-to-pin delays (5f2005a). The classes were read at
placement on each partition (``make class-report-LEVEL``, placement
estimates) and flat across both levels on the routed layouts
(``checks/flat_classes.tcl`` with the flat timing's inputs, the layouts' own
extraction at SS, func mode). No sign-off run was made on these layouts.

Two flow faults stopped the first attempts, and both were fixed before the
figures below. At 833 ps the tree builder, which weighs the data paths,
built the slice's tree 30 ps later than at 1000 ps (225 to 256 ps with its
own clusters and 224 to 256 ps with clusters of 32, against 196 to 213 ps in
a build of the same RTL at 1000 ps). With the first budget column the slice
kept a tree of clusters of 32 at 181.0 to 218.1 ps. The prefetcher's own tree
spread 47.8 ps in the 50 ps window, and the lift towards the aim left its
earliest register at 158.2 ps, so the lift now also covers an early register
and ends with a faster delay cell (3f5f21f): 172.6 to 219.9 ps after repair.

Classes
=======

The classes of the plan (Allanite-PWE Architecture, section 9.3) are listed
below with the measured worst setup slack at SS.

=========================================  ==========  ===========  ==========  ===========
Class                                      Plan, 1000  Plan, 833    Placed      Flat, routed
=========================================  ==========  ===========  ==========  ===========
Error event into ``error_pulse``           +32.5       about -135   +40.2       +41.1
``pb_req_ready`` to the scheduler          +78.6       about -88    +57.8       -56.3
Handler ``cmd_valid`` to skid, cmd_ready   +117        -50 to +18   +55.0       -12.7
Handler ``cmd_data`` to the command regs   +185        +18          +83.9       +26.1
Inside the partitions                      +78.6       to -88       +40.2       +41.1
Fill and return segments F1 to R3          +209        positive     n/a         +101.5
=========================================  ==========  ===========  ==========  ===========

The placed figures are the partitions' own, against the first budget column.
Flat hold missed by 3.8 ps at FF on ``core5_ld_data`` (the top's output of
slice 1) and by 1.2 ps on slice 3's ``head_cmd`` inputs. The prefetcher's outline came out at 62.370 x 144.450 um (9,009 um2), over
the released 62.208 um and its goal of 9,000 um2, since the outline followed
the synthesized area; both partitions now hold the released outline
(``FP_HEIGHT`` and ``FP_WIDTH``). The top's layout
ended at -35.7 ps on ``pb_req_ready`` by its budget views, with 62 router
markers, and its SLVT share was 41.05% of its cells (the engine's 15.64%),
over the 32% that the own check applies to every level.

The worst flat paths, with their causes:

.. code-block:: text

   pb_req_ready -> u_prefetch/u_scheduler.reserved[6]   -56.3 ps
     input external delay 400.0 from the mean arrival (512.8), top buffer 18.9,
     top hold cell 51.9, prefetcher port buffer 36.1 and hold cell 19.5, then
     six gates (162 ps) from the ready to the reservation register, captured
     at 450.9 ps
   core12_cmd_valid -> u_slice3/u_core0.cmd_ready       -12.7 ps
     input external delay 450.0, top buffer 15.7, top hold cell 57.1, slice
     port buffer 39.8, slice hold cells 55.7 and 39.1, three gates (72 ps),
     captured at 443.1 ps

Where the plan was wrong
========================

The plan took 167 ps off every released flat slack. Synthesis and repair at
833 ps spend SLVT and sizing on every cone that misses, so the paths made of
logic alone came out with room: the error event path, which the plan put at
-135 ps, came out at +41.1 ps, and the partitions' inside paths at +41.1 ps
(slice) and +46.0 ps (prefetcher). The paths that lose the whole 167 ps are
those whose delay is mostly fixed: the port paths, where 400 or 450 ps of
external delay from the late-derated mean arrival, the top's buffers and the
hold cells before the partitions' inputs (91 to 152 ps on the two paths
above) do not shrink with the period. ``pb_req_ready`` lost less than the
plan said (-56.3 against -88 ps) and the handler ``cmd_valid`` inputs fell in
the plan's range.

What follows
============

The two failing classes go to the RTL and the clock: ``pb_req_ready`` by
computing the scheduler's next states ahead of the ready (the plan's fix),
and the handler inputs by the clock and hold work of the plan (the top's
registers level with the partitions' at FF, so that the hold cells before
the handler inputs can go). The error event path needs no change. The top's
SLVT share and its router markers are open. The 1200 MHz budget column is
derived from the flat run once these are closed.
