..
   ============================================================================
   r17_signoff.rst: make signoff at e4b7981, release 1.2's top not streamed
   ============================================================================

==================================================================
r17: make signoff at e4b7981, stopped at release 1.2's top views
==================================================================

``make signoff`` was run once in a fresh clone of e4b7981 with an empty
build folder, as the first candidate for release 1.2. It took 97 minutes and
ended with status 2.

Release 1.1 was rebuilt with r15's checksums (``make release11-check``) and
signed off as before, and release 1.2's slice passed, as listed below.

===============  ============================================================
Level            Verdict
===============  ============================================================
pwe_slice        SIGNOFF PASS, 27 passed
pwe_prefetch     SIGNOFF PASS, 27 passed
pwe_top          SIGNOFF PASS, 29 passed
pwe_slice_eco1   SIGNOFF PASS, 28 passed
pwe_top_eco1     SIGNOFF FAIL, 6 passed
===============  ============================================================

The ECO stage gave the same slice as r16 byte for byte (DEF, GDS and
abstract). The own checks of release 1.1, the ECO's equivalence proof, its
bad cases, the fill check and release 1.2's benches passed, and the patched
bench failed on release 1.1's RTL in the ecc, core_reset and ring_reset runs
as intended.

``pwe_top_eco1`` failed because its DEF and stream had not been written:

.. code-block:: text

   error run: files.def: there is no file build/eco1/pwe_top/final.def

The target that streams release 1.2's top (``eco1-top-gds``) was run by hand
in r16 and was missing from ``make signoff``, and the top's sign-off target
did not depend on it. The own checks of release 1.2 then stopped for want of
that run's parasitics. The fix (84fbe6f) makes the top's sign-off depend on
its stream and streams it beside the ECO stage. r18 repeats the run at that
commit.
