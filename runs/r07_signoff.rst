..
   ============================================================================
   r07_signoff.rst: make signoff from a clean checkout
   ============================================================================

================================================
r07: First sign-off from a clean checkout, FAIL
================================================

``make signoff`` was run once in a fresh clone of commit 837d84f, with an
empty build folder: synthesis, the layout of every level to GDS and
abstracts, the bump list, whole sign-off runs of both partitions side by side
and then of the top, each with ``--record``, and the project's own checks.
The same commit was built a second time from another empty folder with
``make layout-all``, with the same thread counts, and every file that
sign-off reads came out the same:

.. code-block:: text

   pwe_slice     final.def c32a3432a3d8  final.gds 0ff79f697463  final.v ee8afbbeddda  pwe_slice.lef 220522dc5697
   pwe_prefetch  final.def 884f5872e9cf  final.gds eacc4a72f23d  final.v eaefa3fafeaa  pwe_prefetch.lef b559b075da4c
   pwe_top       final.def 2475485e3866  final.gds d5ec66080822  final.v 2440ba81e0e2  pwe_top.lef 33cbc60e9327
   (SHA-256, first 12 digits; the SS, TT and FF Liberty views of every level were equal too)

Before this, the GDS of two such builds differed in their time stamps alone,
and stage reruns could miss a setting that a stage read but did not stamp.
Each stage is now stamped with every setting whose prefix its scripts read,
the top's stages with the partitions' views, and the stream has no time
stamps (8aea181).

Verdicts
========

==========  ==============  =========  =========  ========  ==========  ========
Level       Verdict         Setup      Hold       IR drop   Clock       Power
==========  ==============  =========  =========  ========  ==========  ========
slice       SIGNOFF PASS    +36.3 ps   +9.5 ps    0.40%     216 ps      52.0 mW
prefetcher  SIGNOFF PASS    +7.5 ps    +2.9 ps    0.73%     207 ps      65.2 mW
top         SIGNOFF FAIL    -19.2 ps   +8.3 ps    error     n/a         275.0 mW
==========  ==============  =========  =========  ========  ==========  ========

The top passed 25 checks and failed four:

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.019177 ns, u_prefetch/fill_out_data[454] to
                 u_st2.fill_out_data[454]$_DFF_P_/D; 5 of 5190 endpoints miss
                 fail pending/hold/shift/*: nothing fails under the pending row
   FAIL  rebuilt fail signoff/pwe_top_power.toml: differs from build/signoff/bumps/pwe_top_power.toml
   ERROR ir      error drop/VDD: power.sources: ['M9', 808.875, 30.955] lies on no wire of VDD
   OPEN  drc     fail rule/V4.S.1-2-3: 377 of 'Min. spacing between V4 : 33nm'
                 fail rule/V5.S.1-2-3: 32 of 'Min. spacing between V5 : 33nm'

* The shift-mode hold on ``rst_n`` is closed: nothing fails under its
  pending row, since the flow's shift-mode sessions no longer keep the
  functional mode's false hold path from ``rst_n`` (r06).
* The setup miss is on five fill bus bits from slice 1 into ST2. Their path
  leaves slice 1 at 886 ps and reaches ST2 at 1,424 ps through 20 buffers that
  the ECO at SS put on the nets, all standing in the north and south strips,
  80 um from the nets. They are the tool's buffering against switching
  neighbours on nets into partitions, which no limit asks for: before the ECO
  the top had +62.8 ps. The top now leaves that buffering out (4a1c831), and
  its routed setup in the flow is +52.5 ps.
* The committed bump list was that of the old die, so one bump lay beyond the
  new die's edge. It was renewed from this run's build (50ce9a4); the top's IR
  drop on it is 0.54% (``--only ir`` on the same layouts).
* The V4 and V5 markers are those of r05. The abstracts now show the
  partitions' own cuts behind their edge pins (1b51b94), and sign-off's DRC of
  a top routed against them found none.

Own checks on the same layouts: scan shift through all 42 chains, SLVT share,
flat insertion and skew, the latency test on the RTL and on the routed
netlists, and the floorplan check of every routed level passed. Flat timing
failed on the same setup paths (-24.6 ps at SS), and the four-state check of
the netlists found 16 slice scan outputs unknown after reset: the chains of
the slice ended on registers that synthesis names for a synchronous clear but
that clear on data alone (``select_data``). The chains now end on registers
that the reset port clears (ee602e6).

Closed since r05
================

* Routed utilization within one point of its target in both partitions
  (52.38% and 54.02%), and the die at 4.27:1 within every area goal (r06).
* A signed-off result that rebuilds from an empty folder (above).
