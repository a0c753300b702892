..
   ============================================================================
   r16_eco1_stage.rst: ECO 1 stage on release 1.1's routed slice
   ============================================================================

=====================================================
r16: ECO 1 on release 1.1's routed slice, from r15
=====================================================

The ECO stage was developed on a copy of r15's build, whose slice is release
1.1's final routed database, and signed off there with the configurations of
release 1.2. Release 1.1 was not rebuilt: ``make release11-check`` found its
layouts equal to r15's checksums. The figures below come from the stage as
committed, which r17 repeats from a clean checkout.

Changed registers
=================

The patched RTL was synthesized by the slice's own script. The reference
netlist is proved equal to the patched RTL, and release 1.1's routed netlist
compared with it register by register gave the expected four registers.

.. code-block:: text

   verdict      not equivalent (exit 1)
   points       9193 compared, 4 differ, 0 undecided
   u_core0.error_pulse      u_core0.error_pulse$_SDFF_PP0_           data
   u_core1.error_pulse      u_core1.error_pulse$_SDFF_PP0_           data
   u_core2.error_pulse      u_core2.error_pulse$_SDFF_PP0_           data
   u_core3.error_pulse      u_core3.error_pulse$_SDFF_PP0_           data

Patch
=====

No net near the error pulse registers carries ``load_fire`` or
``read_error``. The taps found by query are the D net of each lane's
``issue_error`` register (``read_error``), the non-reset input of the gate
ahead of its ``issue_valid`` register (``load_fire``, checked to lie in the
error pulse's D cone) and the reset input of the gate ahead of the error
pulse's D pin (traced back to ``rst_n``). One gate a core adds the term,
D = reset and ``load_fire`` and ``read_error``, or the old D.

==============================  ==============================================
Item                            Result
==============================  ==============================================
Cells added                     4 AO31x2 in SLVT, ``eco1_error_core0`` to 3
Start cells moved or removed    none
Fill and decap taken out        4 DECAPx10 (RVT), under the new cells
Fill and decap put back         4 DECAPx2 (SLVT), in the rest of those sites
Nets rerouted                   19, all with pins that the ECO changed
Router violations               0
Abstract                        byte-equal to release 1.1's
Equivalence, routed netlist     equal to the patched RTL (exit 0)
==============================  ==============================================

Sign-off
========

``pwe_slice_eco1`` passed 29 checks. Its frozen table held ports, pins, pin
order, outline, placement and clock tree (6 of 6 items), with the figures
cells_added 4, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 19, against the goals of 64 and 200. The record check failed
only because the run was made without ``--record``. The slice's sign-off
figures against release 1.1's (r15) are listed below.

==========================  =============  =============
Figure                      r15 (1.1)      r16 (1.2)
==========================  =============  =============
Setup, func, SS             +19.563 ps     +19.526 ps
Setup, func, FF             +50.904 ps     +51.056 ps
Hold, func, SS              +25.056 ps     +25.008 ps
Hold, func, FF              +6.546 ps      +6.323 ps
IR drop                     0.457%         0.457%
Power                       52.98 mW       52.98 mW
Routed utilization          52.744%        52.747%
Placed cells                17,232         17,236
==========================  =============  =============

``pwe_top_eco1`` then passed 30 checks on the same build, among them frozen
(25 of 25 items, every figure 0), drc and lvs on the stream assembled with
the ECO's slices, with setup +116.2 ps and hold +5.3 ps as in release 1.1.
Its levels and record checks failed only because neither run was made with
``--record``.

The layout tool's own timer, on the same extraction, put setup at the changed
registers at 13.9 to 56.3 ps at SS (165 to 181 ps before) and hold there at
56.0 to 79.2 ps at FF. The lane ``issue_error`` registers lost 14 to 31 ps of
setup to the added load and keep at least 74.7 ps.

Attempts that failed
====================

1. An obstruction on every routing layer over the 1 um edge band made the
   router tear up the wires that already cross the band to the pins, which
   left 13,230 violations and opens, and extraction refused the layout. The
   band now gets no global routing capacity, and the stage stops if a
   rerouted wire enters it.
2. The new gates in RVT missed setup at two error pulse registers by 1.5 and
   3.1 ps at SS, and in LVT met it with 4.6 ps. SLVT gives 13.9 ps.
3. An equivalence run of release 1.1's netlist against the patched RTL failed
   with 2,147 points listed and gave no register-level answer, since
   synthesis had removed 32 unread ``select_data`` bits that the RTL keeps.
   The comparison is made against the reference netlist instead.
4. The first lookup by register name failed, since database names keep the
   backslash ahead of a bracket.
5. The first frozen table named the fill and decap cells under ``except``.
   Those cells have no signal pins, so the frozen check counts neither their
   removal nor their return (cells_added 4 counts the logic cells alone), and
   it failed the exception as matching no change. The exception was removed,
   and an own check (``make eco1-fill-check``) holds the fill changes to the
   new cells' rows.
6. The top's frozen table first started from release 1.1's top DEF. Release
   1.2's top DEF is the same file byte for byte, and sign-off refuses such a
   start. The start is now release 1.1's routed top as a database of
   sign-off's format.
