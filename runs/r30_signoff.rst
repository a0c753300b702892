..
   ============================================================================
   r30_signoff.rst: make signoff at 2be1d26 without the lock
   ============================================================================

=========================================================
r30: make signoff at 2be1d26, stopped without the lock
=========================================================

``make signoff`` was run in a fresh clone of 2be1d26 with an empty build
folder, in a folder that had no lock beside it. The layouts were rebuilt
and the four partition levels signed off with ``--record``:

.. code-block:: text

   SIGNOFF PASS pwe_prefetch_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwe_slice_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwe_prefetch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pwe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare, so the run was stopped while the
tops were being signed off, and ``make signoff`` was run again at the same
commit in a clone beside the lock (r31). Before it was stopped, the six
routed DEF and GDS files were compared with those of r29's working build
and were equal, byte for byte, so r29's pictures and layout figures hold
for the release.
