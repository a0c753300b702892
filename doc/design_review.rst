..
   ============================================================================
   design_review.rst: review findings, fixes and their tests
   ============================================================================

==========================
Allanite-PWE Design Review
==========================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed twice before design work, each time against the
requirements and the plan alone, by working concrete cases through it. The
first review gave findings R1 to R7 and the second gave S1 to S4. The SRAM
clock gating of release 2.1 was reviewed the same way and gave G1 to G3, and
the reset changes of release 2.1.1 gave H1 to H7. Every finding
below held, and its fix is part of the specification. The runs named are
those of the top-level testbench (``+test=NAME``), ``make latency``, ``make
model``, and the flow's floorplan check script, flat insertion and skew
script, and bus plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Cores 12 to 15 advance at one edge. With credits sent as messages on a
       round-robin lane, the last count changes 7 cycles later, against the
       bound of 4.
     - high
     - One credit strobe per core on each lane, raised the cycle after the
       ADVANCE and added into the counts without a register. A credit is
       applied before an OPEN of the same cycle.
     - ``credit_burst``, ``make latency``
   * - R2
     - Every OPEN fetched a whole 4 KB window. With 1518-byte frames at line
       rate the fill bus would need about 133 GB/s of its 64.
     - high
     - LENGTH command. The OPEN message carries the length in beats, only
       packet beats are fetched, and the slice makes a half without packet
       beats valid itself.
     - ``short``, ``workload``
   * - R3
     - After a core reset a LOAD or ADVANCE is presented with no window open.
       No beat ever comes, and the in-order port never takes the OPEN behind
       it.
     - high
     - Open bit per core. Without a window a LOAD returns zero data with
       ``ld_error`` in its normal slot, an ADVANCE is dropped, and both set
       the error bit. Loads accepted before a reset are never answered.
     - ``core_reset``
   * - R4
     - The trunk clocked ST2 and the hub at 330 to 370 ps and the partitions
       at 480 to 570 ps. Skew reached 240 ps, F2 setup about -10 ps and F3
       hold at FF about -45 ps.
     - high
     - A tap for every partition, the hub and ST2, balanced at 300 to 330 ps
       within 20 ps, with 170 to 220 ps below every tap. Flat insertion 470
       to 550 ps, skew at most 80 ps.
     - Flat insertion and skew script, bus plan (F2 and F3 slack)
   * - R5
     - A slot is held ``L + 5`` cycles. A packet buffer answering in up to
       256 cycles gives as little as 15.7 GB/s, under line rate.
     - medium
     - The response time is an integration requirement: one beat per cycle
       with every response within 59 cycles, 50 GB/s with every response
       within 76 cycles (93 at 1200 MHz). The 256 cycles only set the quiet
       period. The workload answers in 16 to 48 cycles.
     - ``workload`` (``FIGURE fill_gbps``)
   * - R6
     - Read against the clock pin, the 450 ps output budget misses slice 3's
       ``ld_data`` by 160 to 210 ps, unseen at the partition.
     - medium
     - Port budgets count from the mean clock arrival at the registers
       behind the port. A partition's budget is the top's plus the top's
       share, from one table that the top is built to (Allanite-PWE Timing
       Budgets, Top built to the budgets).
     - Top-level sign-off timing of the ports, with the mean arrival from
       the flat insertion and skew script, and ``make budgets`` at every
       partition pin of the flat run
   * - R7
     - 10 um channels less 2 um halos leave 6 um rows, which get no taps.
       ST2's 620 flip-flops and the west strip's 616 port buffers have no
       legal rows.
     - medium
     - Station channel and west strip 18 um wide. Plain channels at most
       10 um with no rows. Die about 835 x 196 um.
     - Floorplan check script, ``signoff run --early`` on the top's placed
       DEF
   * - S1
     - After a short packet, halves that the slice made valid let two
       ADVANCEs through, each with a credit. The 2-bit count overflows, the
       next OPEN's first fetch is lost, and that OPEN waits for good.
     - high
     - An ADVANCE whose next half holds no packet beat is dropped with the
       error bit and no credit, so the count never exceeds 2.
     - ``advance_end``, ``make model``
   * - S2
     - After a reset of one domain alone, the ring registers and the core's
       copies of the settings disagree, for example ENABLE read as 1 while
       the core stays disabled.
     - high
     - Settings are held in the ring domain and transferred in both
       directions continuously, so either reset is repaired within 8 ring
       cycles, before the 256-cycle quiet period ends.
     - ``ring_reset``, ``core_reset``
   * - S3
     - A poison bit left by an earlier packet sets ``ld_error`` on a load at
       the end of a later, shorter packet whose beats do not reach it.
     - medium
     - A half's poison bits are cleared whenever OPEN or ADVANCE invalidates
       it. Bytes outside the fetched beats are unspecified.
     - ``ecc``
   * - S4
     - A read reply that waits for the core domain meets bytes forwarded
       behind the read frame and overwrites them.
     - high
     - Every register is readable in the ring domain, and the node replaces
       the read frame's data bytes in place, with no wait.
     - ``ring_regs``

Floorplan review
================

The reshaped floorplan (a die of about 4:1) was reviewed once before its
first layout, by a reviewer who had only the requirements and the floorplan
document, and gave findings F1 to F8. The findings that held are listed
below with their fixes. The runs named are the layout flow's floorplan stage
and its floorplan check (``make check-routed``), the sign-off runs of each
level, and the run records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At 61.776 um the prefetcher's three row bands come to 14.35 um
       between halos, under the 14.45 um that the slice's own rule keeps,
       and a prefetcher wide enough for them (62.1 um) passes 9,000 um²
       under a slice sized at 52.2%.
     - high
     - The least width takes 14.45 um bands and two sites of rounding
       (62.208 um), and the slice is sized at 52.5%, which leaves the
       prefetcher 144.45 um high and 8,986 um².
     - floorplan stage (raises an error on a short band), ``make check-routed``
   * - F2
     - The odd SRAM of core 0 was rounded down onto the site grid, which
       left a 15.404 um channel and rows of 14.36 um, under the rule.
     - medium
     - The odd SRAM is rounded outwards, so the channel is 15.45 um or more.
     - floorplan stage, ``make check-routed`` (rows shorter than 14 um)
   * - F3
     - The prefetcher's SRAM origins, fill register region and clock pin in
       the document were those of the old height.
     - medium
     - The flow computes them from the outline and the pins; the document
       takes its figures from the new layout.
     - floorplan stage
   * - F4
     - The trunk figures and tap table were those of the old outline.
     - medium
     - The trunk is built by query from the tap positions; the figures are
       taken again from the new layout.
     - the top's clock tree stage, flat insertion and skew check
   * - F5
     - The slice tree spreads over 30.6 ps against the 15 ps that the
       document calls its limit, and its mean lies under the 200 ps aim with
       no delay cells.
     - medium
     - The 15 ps is the tree builder's aim, not a limit. The limits that
       hold are the flat skew of 100 ps and sign-off's skew at the port
       registers, both checked on the routed layouts. The document now says
       so.
     - flat insertion and skew check, sign-off ``clocks``
   * - F6
     - The top's M5 markers at the die edge, the shift-mode ``rst_n`` hold
       miss and the V4 and V5 spacing at partition edge pins carry over.
     - medium
     - The flow's shift-mode sessions now drop the functional exceptions on
       the reset ports, so hold repair sees ``rst_n``. The partitions'
       abstracts show their own cuts behind each edge pin, so the top's vias
       keep their spacing. The M5 markers at the die edge are the router's
       and pass sign-off's DRC.
     - sign-off of the top (``slack``, ``drc``)
   * - F7
     - The staging SRAM current given as about 8 mA does not follow from the
       requirement's 1 mW.
     - low
     - The power grid section states the current that sign-off counts.
     - sign-off ``ir``
   * - F8
     - The channel widths ignore the 0.576 um origin grid.
     - low
     - The document lists the channels as they land on the grid.
     - floorplan stage

The reviewer could not check the fill and credit latency from the floorplan
alone. They are measured by ``make latency`` on the RTL and by ``make
latency-netlist`` on the routed netlists.

ECO 1
=====

The plan of ECO 1 (Allanite-PWE ECO 1) was reviewed in the same way before
the ECO stage was written, against the requirements, the specification, the
interface change and the sign-off configurations of release 1.2. The review
gave findings E1 to E9, listed below. E2 held only in part, and every other
finding held. The ECO stage and the targets named below belong to release
1.2 and stand at its commit, 84fbe6f.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The released rows hold fill and decap on every free site, and those
       cells have no signal pins, so sign-off's frozen check counts neither
       their removal nor their return. An exception naming them matches no
       change and fails the check, and an ECO that takes out and puts back
       all 57,719 fill cells would pass unseen.
     - high
     - No fill exception in the slice's frozen table. The ECO stage takes out
       only the fill and decap on the sites that its cells need, and an own
       check holds every fill change to the new cells' rows and neighbours
       and every other cell to release 1.1's.
     - sign-off ``frozen`` of ``pwe_slice_eco1``; ``make eco1-fill-check`` and
       its bad case; ``check-routed`` on the ECO's slice (no gap in a row)
   * - E2
     - With runs of both slices under the sign-off folder, the top's levels
       check could read release 1.1's slice. It matches runs by the GDS's
       checksum, so it cannot, and it fails when the slice's run is missing
       or older than the GDS. It does not compare the prefetcher's RTL with
       its run, so a patch to a prefetcher file would ship release 1.1's
       prefetcher layout unseen.
     - low
     - The top's slice macro names the ECO's run report, and make runs the
       slice first. The ECO's RTL patch may touch only the slice's files.
     - sign-off ``levels`` of ``pwe_top_eco1``; ``make eco1-scope-bad``
   * - E3
     - An obstruction over the slice's 1 um edge band overlaps the wires
       that already cross it to the pins (2,804 nets have wire in the band),
       so the router tears them up and leaves opens at the pins.
     - high
     - No obstruction. The global router gets no capacity in the band, the
       stage stops if a rerouted wire enters it, and it stops when the
       abstract differs from release 1.1's.
     - ECO stage (band and abstract checks, ``make eco1-bad``); sign-off
       ``frozen`` pins and pin order; the top's ``drc`` and ``lvs``
   * - E4
     - With coverage and mutants run in CI only on the patched copy, a change
       to release 1.1's testbench, model or cases in the checkout would go
       unseen until ``make signoff``, since the lock holds only ``rtl/``.
     - medium
     - Release 1.1's testbench, model and bench cases are held to their
       checksums in CI, with a bad case. CI runs both tops' coverage and
       mutants while its time allows.
     - ``make release11-sources-check`` and its bad case; CI time in the
       README
   * - E5
     - The interface stated that a poisoned LOAD's event survives a core
       reset between its execute and its return, and that after an ADVANCE
       only beats written later can poison a waiting LOAD. In the RTL the
       reset reaches the slice and the hub at the same edge and clears the
       sticky bit or keeps it from being set, and an ADVANCE clears only the
       half that it invalidates.
     - medium
     - The interface gives both outcomes as the RTL has them.
     - ``+test=core_reset`` and ``+test=ecc`` of release 1.2's testbench
   * - E6
     - The top's frozen check cannot run: its final DEF is release 1.1's,
       and sign-off refuses a start that is byte-equal to it.
     - high
     - The start is release 1.1's routed top read into a database of
       sign-off's format.
     - sign-off ``frozen`` of ``pwe_top_eco1``
   * - E7
     - No net of the released netlist carries ``load_fire`` or
       ``read_error`` near the error pulse registers, and copying the
       patched cone would add about 900 cells against the goal of 64.
     - high
     - The taps are the D net of each lane's ``issue_error`` register and the
       ``load_fire`` input of the gate ahead of its ``issue_valid`` register,
       with one AO31 gate a core in SLVT beside them.
     - ECO stage report; sign-off ``slack`` and ``goals`` of
       ``pwe_slice_eco1``; flat timing of release 1.2
   * - E8
     - The patched testbench would read release 1.1's cases, since the case
       folder is fixed in the bench and no run passes another.
     - medium
     - The bench takes the case folder as a plusarg, which every run of
       release 1.2 passes. The new cases go into the existing twelve runs.
     - ``make eco1-bench-rtl11`` (the patched bench fails on release 1.1's
       RTL)
   * - E9
     - The configurations of release 1.2 get no early run in CI, so a
       constraint fault against the patched netlist shows only at ``make
       signoff``.
     - low
     - CI runs the early checks of both configurations of release 1.2.
     - ``make early-eco1`` in ``make test``

1200 MHz speed grade
====================

The plan of the 1200 MHz speed grade (release 2.0) was reviewed before its
layouts were built, against the grade's targets, the specification and the
runs of release 1.2, by working concrete cases through it. The review gave
findings S1 to S5, listed below with their fixes. These IDs belong to this
review and are not the second plan review's S1 to S4 of the Findings section.
The last column names the checks and runs that cover each finding. Their
results are given in the run records r19 to r27 and in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The partition budgets keep floors that do not shrink with the period.
       At 833 ps a partition path has 803 ps. With the 1000 MHz budgets the
       slice's fill feedthrough (400 and 345 ps of budgets and about 90 ps of
       wire) misses by 32 ps, the return feedthrough by 42 ps, the
       prefetcher's ``ret_in`` lanes 2 and 3 by 63 ps and the slice's
       ``rst_n`` by 15 ps, while the flat paths pass.
     - high
     - A budget column for 833 ps, derived from the flat run at 833 ps with
       the same margins. The plan's fixed figures (100 ps register to pin,
       25 ps a channel, 250 ps a feedthrough) are scaled by 833/1000 where
       they serve as a floor. Every partition path is checked to fit its
       input budget, inside delay and output budget in 803 ps.
     - Budgets check at 1200 MHz (``make checks``), sign-off of
       ``pwe_slice_1200`` and ``pwe_prefetch_1200``
   * - S2
     - Sign-off holds every port register within 5% of the period of the
       mean clock arrival, 41.7 ps at 833 ps. Taking out the top's hold delay
       ahead of the slices' handler inputs needs those registers advanced by
       40 to 60 ps at FF, which fails the clocks check, as the prefetcher
       did at 52 ps in r09. The slice 3 handler input path has +117 ps at
       1000 ps and so about -50 ps at 833 ps.
     - high
     - Port registers are advanced by 35 ps at most. The top's own register
       trees are brought level with the partitions' at FF, and the rest of
       the path is closed inside the slice.
     - Sign-off ``clocks`` at every level of both grades; the budgets check
       at 1200 MHz on the handler inputs (r25 to r27). The port register
       advance was tried in r20 and not kept, and the station's tree is
       still 13.5 ps earlier at FF than the partitions' (r25). The top's
       hold padding was made cheaper at SS instead (SLVT hold cells), and
       the slice's command gates faster (SLVT gates).
   * - S3
     - Releases 1.1 and 1.2 cannot pass sign-off beside the new lock, which
       holds release 1.2's testbench and cases and the 1200 MHz limits that
       their commits lack.
     - medium
     - Old releases are reproduced from their own commits and judged by
       their layout checksums (r15, r18). Their recorded verdicts stand, and
       the README says so.
     - None, a statement in the README
   * - S4
     - The handler change "capture whenever the skid is free" broke the
       register-for-register proof and the interface. It loads the skid
       command register in a cycle with ``head_valid`` 1, ``skid_valid`` 0
       and ``cmd_valid`` 0, where release 1.2 holds it, which changes the
       next state of 416 registers. ``cmd_ready`` is a register that falls at
       the edge that accepts a command while another waits, so ``cmd_valid``
       must still reach three D inputs.
     - high
     - Every RTL change falls in one of three classes, each proved equal to
       release 1.2's RTL in its own way. Logic restructured behind unchanged
       registers and registers duplicated for load are proved register for
       register. A register whose next state changes only while it is unread
       is proved sequentially, or under the constraint that makes it unread.
     - Equivalence of the 2.0 RTL with release 1.2's (``make
       equiv-release12``), the locked testbench
   * - S5
     - Release 1.2's own worst path was missing from the plan: +32.5 ps at
       the error pulse registers, through the beat adder and two poison
       lookups, about -135 ps at 833 ps. It cannot take a stage, because the
       locked testbench checks ``sts_error`` in the cycle after the execute
       edge.
     - high
     - The folded RTL is synthesized and placed at 833 ps before the failing
       classes are fixed. The error event path is a class of its own, fixed
       within its cycle.
     - Run r19, the first placement at 833 ps, and its class table

   * - G1
     - The register gates' ``ICGx1``, to which the slice's flow swaps every
       gate, drives an SRAM clock pin of 25 fF in about 122 ps with 255 ps
       of slew at SS (SLVT), or 185 ps and 365 ps (RVT), against the pin's
       227 ps slew limit. All 8 gated pins of a slice and all 16 of the
       prefetcher fail the slew check.
     - high
     - The SRAM gates are a wrapper of their own, ``pwe_sram_clock_gate``
       on ``ICGx5``, which the layout takes in SLVT, and the swap of the
       register gates leaves them alone. The routed gates give 43 to 48 ps
       of delay and at most 46 ps of slew at SS.
     - Sign-off's electrical check at every level (r31); the gates' delay
       and slew at each corner in the Allanite-PWE Floorplan (``make
       sram-gates-LEVEL``)
   * - G2
     - The worst window ``ce`` path keeps +60.6 ps at SS in release 2.0.
       Behind a balanced ``ICGx1`` SLVT gate its enable must meet the gate's
       37.8 ps of setup 122 ps ahead of the SRAM's edge, about -43 ps.
     - high
     - Gate delay and setup are budgeted at 110 ps at SS, and the
       ``ICGx5`` SLVT gate leaves the window enables positive. The gate
       takes ``ce`` itself, and the wider enable of the same cycle was not
       needed. The enables were measured at placement before any fix:
       +115.7 ps at the worst window gate with the gate's delay taken off,
       and +41.1 ps after the tree at the same gate.
     - Run r29 (the enable class at placement and after the tree), sign-off
       setup at SS (r31)
   * - G3
     - The tree script took an SRAM clock pin off the tree only while it sat
       on the clock port's net. A gated pin sits on its gate's output, so the
       builder would time the gate as a register leaf, and the SRAM pins
       would trail the registers by the gate's delay, up to 156 ps behind
       the slice's earliest register and about 660 ps flat.
     - high
     - The clock tree script finds each SRAM through its gate, takes the
       gate off the tree, hangs it where the SRAM's buffer hung, places it
       at the SRAM's clock pin and moves it up the tree while that brings the
       SRAM pin nearer the registers' mean.
     - The tree window check of each partition, flat insertion and skew at
       SS and FF counting the SRAM clock pins, sign-off hold at FF (r29,
       r31)
   * - H1
     - The reset sequencing notes said that every edge in their tables is the
       edge that samples the event, but ``cmd_ready`` set at P+3 is first
       sampled high at P+4, and ``test_mode`` moves the ring edges too.
     - medium
     - Each row states its own event, the assertion table gives
       ``cmd_ready`` and ``pb_req_valid`` as low when sampled from F+3 and
       ``ld_valid`` and ``ld_error`` from F+4, and every edge moves by 2 in
       ``test_mode``.
     - ``core_reset`` and ``core_reset_test`` runs of the reset bench
       (commands taken at P+4, P+2 in ``test_mode``)
   * - H2
     - After a core reset shorter than a ring cycle, the ring side can load
       the settings transfer while the reset lasts, so the first transfer
       after it carries data loaded before the reset ended.
     - low
     - None in the RTL, since such a transfer carries the ring domain's
       current settings. The specification states it.
     - Not observable at the ports, since the prefetcher is quiet for 256
       cycles after the reset; worked through the handshake alone
   * - H3
     - With the acknowledge held high, a request raised before a core reset
       completes its handshake before the settings are sent again, which
       takes up to 8.1 ring cycles with late synchronizer edges, over the
       8 stated.
     - low
     - The interface gives 9 ring cycles after a core reset and keeps 8
       after a ring reset.
     - As H2
   * - H4
     - A LOAD without a window at P+4 sets an error bit at P+6, so the
       first status transfer after a core reset, at P+43, need not bring
       zeros.
     - low
     - The documents say the first transfer loaded after the reset brings
       the counts and error bits gathered since the reset.
     - Documents only
   * - H5
     - Loads accepted at F-3 and F-2 are answered at F+1 and F+2, so not
       every load accepted before the reset goes unanswered.
     - low
     - Loads not answered by the edge at which the logic samples the reset
       are never answered, and the integration notes list the answers up to
       F+3.
     - ``core_reset`` runs of the reset bench (every answer checked for
       its data, ``ld_valid`` low from F+4, ``ld_data`` held while
       ``ld_valid`` is low)
   * - H6
     - The interface called ``cmd_ready`` and ``pb_req_valid`` registers,
       but each is now a register gated by the partition's reset and can
       fall within a cycle.
     - low
     - The interface describes them as gated registers, settled at every
       edge.
     - Reset bench, sign-off timing of the paths from ``rst_n`` to the
       ports (r33)
   * - H7
     - The integration notes gave seven clock taps, where the reset
       registers add four, and the plan's release 2.2 keeps release 2.1's
       RTL file for file.
     - low
     - The notes and the floorplan give eleven taps, and the reset change
       is a release of its own, 2.1.2.
     - The top's clock tree report and flat insertion and skew (r33)

Checked and sound
=================

The reviews also worked through load addressing across words, halves and the
window end, the slice select and lane shifts in all four positions, the 2-bit
epoch with one OPEN in flight, tag reuse with a full or empty staging buffer
and long request stalls, the fill latency of 3 and 4 cycles, macro packing in
both partitions, pin counts on every edge, the feedthrough and F2 timing with
ST2, and the partitions' share of IR drop. They found no fault there. The
review of release 2.1.1 also worked through random and overlapping resets of
either domain down to four cycles, the 40-cycle settle of the status source,
the gated ports at reset release, in ``test_mode`` and at power-up, and the
budget sums of the new feedthrough at both grades, and found no fault. It
did not look at ``ld_data`` at the start of a core reset, which in release
2.1.1 changed while ``ld_valid`` was low. Release 2.1.2 holds it, and the
reset bench checks it at every edge.
