..
   ============================================================================
   eco1.rst: ECO 1, error event on a LOAD of a poisoned beat
   ============================================================================

==================
Allanite-PWE ECO 1
==================

.. sectnum::
   :suffix: .

Release 1.2 is release 1.1 with one change to the window slice, made as an ECO
on the slice's routed database. A LOAD that touches a poisoned beat raises an
error event, so chip error handling sees every load of poisoned data in
CORE_ERROR. Release 1.1 returns ``ld_error`` for such a load and records
nothing. The behaviour at the ports is specified in the Allanite-PWE Interface
(Error events, Where requests meet).

Change
======

In each of the four cores of a slice, the next state of the error pulse
register, which drives the core's ``sts_error`` bit, gains the term
``load_fire & read_error``. ``read_error`` is the condition that sets
``ld_error`` in the load's return: the poison bit of the load's first or last
beat, or no open window. A LOAD without an open window or with an offset above
4080 already raised an event, so it still raises exactly one. No other register
changes, and the slice keeps its ports, pins, abstract and clock tree.

Sources
=======

The checkout holds release 1.1's RTL, testbench, model and cases, and the lock
holds ``rtl/`` to release 1.1's content, so ``make signoff`` rebuilds release
1.1's databases exactly (``make release11-check`` compares their checksums with
run r15). ECO 1 lives in ``eco/eco1/`` as four patches, which make applies to a
copy of the sources under ``build/eco1/src`` and never to the checkout.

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
another engineer than the RTL patch.

ECO stage
=========

The ECO stage starts from release 1.1's final routed slice, the database that
make rebuilds, and writes release 1.2's slice under ``build/eco1/pwe_slice``.

1. The patched RTL is synthesized by the same script as the slice, and the
   result is the reference netlist of release 1.2.
2. An equivalence run of release 1.1's netlist against the patched RTL lists
   the registers whose next state changed. The stage stops unless they are
   the four error pulse registers.
3. For each of them, the nets of the released netlist that carry the new
   term are found by query. ``read_error`` is the D net of the lane's
   ``issue_error`` register, ``load_fire`` the other input of the reset gate
   ahead of the lane's ``issue_valid`` register (checked to lie in the error
   pulse's D cone), and the reset the input of the gate ahead of the error
   pulse's D pin, traced back to ``rst_n``. One AO31 gate a core, D = reset
   and ``load_fire`` and ``read_error``, or the old D, is placed beside its
   input drivers, in SLVT for setup at the error pulse register.
4. The rows hold fill and decap on every free site. Only the fill and decap
   cells where the new cells go are taken out. Every other cell is locked
   during detailed placement.
5. Only the touched nets lose their wires. They are routed incrementally, with
   no global routing capacity in the slice's 1 um edge band on any layer, and
   the stage stops if a rerouted wire enters the band, so that pins and pin
   wires stay as they are. The freed sites are filled again.
6. Extraction, the stream, the abstract and the three timing views follow, each
   corner in a session of its own. The stage stops when the abstract differs
   from release 1.1's.

The top keeps release 1.1's layout. Its stream is assembled again with the
ECO's slice layout.

Sign-off and checks
===================

Release 1.2 has sign-off configurations of its own, ``pwe_slice_eco1`` and
``pwe_top_eco1``, with the same limits as the levels of release 1.1. Each holds
a frozen table against release 1.1's layout and the ECO's goals, listed below.

===============  ========================================================  ==============
Configuration    Frozen against release 1.1                                Goals
===============  ========================================================  ==============
pwe_slice_eco1   ports, pins, pin order, outline, placement, clock tree    64 logic cells,
                                                                           200 nets rerouted
pwe_top_eco1     netlist, placement, clock tree, pins, pin order,          none
                 outline and every layer
===============  ========================================================  ==============

Fill and decap cells have no signal pins, so the frozen check counts neither
their removal nor their return, and ``cells_added`` counts logic cells alone.
The ECO stage's report counts the fill and decap that it takes out and puts
back. Sign-off refuses a frozen start that is byte-equal to the final DEF, and
the top's DEF is release 1.1's, so the top's start is release 1.1's routed top
read into a database of sign-off's format (``make eco1-top-start``).

The top's slice macro takes the ECO's views and the report of the
``pwe_slice_eco1`` run, which runs first, so that the levels check reads the
ECO's slice. The prefetcher keeps release 1.1's views and run. The
equivalence checker proves the ECO's routed netlist equal to the patched RTL,
and sign-off's equiv and rtl checks compare it with the reference netlist and
the patched RTL. Every own check of release 1.1 runs again on the layouts of
release 1.2.

``make signoff`` rebuilds and signs off release 1.1, runs the ECO stage, signs
off ``pwe_slice_eco1`` and then ``pwe_top_eco1``, and runs the own checks on
the layouts of release 1.2. ``make handoff`` gathers release 1.2's views and
names the release of each.
