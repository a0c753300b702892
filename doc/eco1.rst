..
   ============================================================================
   eco1.rst: ECO 1, error event on a LOAD of a poisoned beat
   ============================================================================

==================
Allanite-PWE ECO 1
==================

.. sectnum::
   :suffix: .

Release 1.2 was made from release 1.1 by one change to the window slice,
applied as an ECO on the slice's routed database. A LOAD that touches a
poisoned beat raises an error event, so chip error handling sees every load
of poisoned data in CORE_ERROR. Release 1.1 returns ``ld_error`` for such a
load and records nothing. The behaviour at the ports is specified in the
Allanite-PWE Interface (Error events, Where requests meet).

From the sources of release 2.0 on, the change is part of the RTL, the
reference model, the testbench and its cases, and the slice is synthesized
and laid out with it like any other logic. The ECO stage worked on release
1.1's routed database, which the new sources no longer build, so the stage,
its configurations and its scripts stand only at release 1.2's commit,
84fbe6f. This document describes how release 1.2 was made there.

Change
======

In each of the four cores of a slice, the next state of the error pulse
register, which drives the core's ``sts_error`` bit, gained the term
``load_fire & read_error``. ``read_error`` is the condition that sets
``ld_error`` in the load's return: the poison bit of the load's first or last
beat, or no open window. A LOAD without an open window or with an offset above
4080 already raised an event, so it still raises exactly one. No other register
changed, and the slice kept its ports, pins, abstract and clock tree.

Sources
=======

At 84fbe6f the checkout held release 1.1's RTL, testbench, model and cases,
and the lock held ``rtl/`` to release 1.1's content, so ``make signoff``
rebuilt release 1.1's databases exactly (``make release11-check`` compared
their checksums with run r15). ECO 1 stood in ``eco/eco1/`` as four patches,
which make applied to a copy of the sources under ``build/eco1/src`` and never
to the checkout.

=============  ===============================================================
Patch          Contents
=============  ===============================================================
rtl.patch      The error event of a poisoned LOAD in ``pwe_slice_core``
model.patch    The same event in the reference model
tb.patch       Cases for every outcome in the interface's table of meeting
               requests, and the case folder as a plusarg
cases.patch    Case files regenerated from the patched model
=============  ===============================================================

The testbench and model patches were written from the interface change by
another engineer than the RTL patch. Release 2.0's sources hold these four
patches folded in, unchanged.

ECO stage
=========

The ECO stage started from release 1.1's final routed slice, the database that
make rebuilt, and wrote release 1.2's slice under ``build/eco1/pwe_slice``.

1. The patched RTL was synthesized by the same script as the slice, and the
   result was the reference netlist of release 1.2.
2. An equivalence run of release 1.1's netlist against the patched RTL listed
   the registers whose next state changed. The stage stopped unless they were
   the four error pulse registers.
3. For each of them, the nets of the released netlist that carry the new
   term were found by query. ``read_error`` is the D net of the lane's
   ``issue_error`` register, ``load_fire`` the other input of the reset gate
   ahead of the lane's ``issue_valid`` register (checked to lie in the error
   pulse's D cone), and the reset the input of the gate ahead of the error
   pulse's D pin, traced back to ``rst_n``. One AO31 gate a core, D = reset
   and ``load_fire`` and ``read_error``, or the old D, was placed beside its
   input drivers, in SLVT for setup at the error pulse register.
4. The rows held fill and decap on every free site. Only the fill and decap
   cells where the new cells went were taken out. Every other cell was
   locked during detailed placement.
5. Only the touched nets lost their wires. They were routed incrementally,
   with no global routing capacity in the slice's 1 um edge band on any
   layer, and the stage stopped if a rerouted wire entered the band, so that
   pins and pin wires stayed as they were. The freed sites were filled again.
6. Extraction, the stream, the abstract and the three timing views followed,
   each corner in a session of its own. The stage stopped when the abstract
   differed from release 1.1's.

The top kept release 1.1's layout. Its stream was assembled again with the
ECO's slice layout.

Sign-off and checks
===================

Release 1.2 had sign-off configurations of its own, ``pwe_slice_eco1`` and
``pwe_top_eco1``, with the same limits as the levels of release 1.1. Each held
a frozen table against release 1.1's layout and the ECO's goals, listed below.

===============  ========================================================  ==============
Configuration    Frozen against release 1.1                                Goals
===============  ========================================================  ==============
pwe_slice_eco1   ports, pins, pin order, outline, placement, clock tree    64 logic cells,
                                                                           200 nets rerouted
pwe_top_eco1     netlist, placement, clock tree, pins, pin order,          none
                 outline and every layer
===============  ========================================================  ==============

Fill and decap cells have no signal pins, so the frozen check counted neither
their removal nor their return, and ``cells_added`` counted logic cells alone.
The ECO stage's report counted the fill and decap that it took out and put
back. Sign-off refuses a frozen start that is byte-equal to the final DEF, and
the top's DEF was release 1.1's, so the top's start was release 1.1's routed
top read into a database of sign-off's format (``make eco1-top-start``).

The top's slice macro took the ECO's views and the report of the
``pwe_slice_eco1`` run, which ran first, so that the levels check read the
ECO's slice. The prefetcher kept release 1.1's views and run. The
equivalence checker proved the ECO's routed netlist equal to the patched RTL,
and sign-off's equiv and rtl checks compared it with the reference netlist and
the patched RTL. Every own check of release 1.1 ran again on the layouts of
release 1.2.

At 84fbe6f, ``make signoff`` rebuilds and signs off release 1.1, runs the ECO
stage, signs off ``pwe_slice_eco1`` and then ``pwe_top_eco1``, and runs the
own checks on the layouts of release 1.2. Run r18 did so from a clean
checkout of that commit and gave SIGNOFF PASS at every level of both
releases, and its layout checksums and verdicts are those of release 1.2.
``make handoff`` at that commit gathers release 1.2's views and names the
release of each.
