..
   ============================================================================
   checks.rst: the engine's own checks beyond sign-off
   ============================================================================

=========================
Allanite-PWE Own Checks
=========================

.. sectnum::
   :suffix: .

Checks
======

The sign-off command judges each level on its own: the top is timed with the
partitions as abstracts, and its clock figures count only the top's own
registers. The checks of this page cover what it leaves out. They read the
routed levels of the engine together, and check the targets of the
specification that no sign-off check measures. Each runs from the
repository's root through make and ends with a non-zero exit and a message
when it fails, when an input, report section or figure is missing, or when
its tool stops. The checks are listed below.

======================  ===============================================  =================  ======  =======================
Target                  Checks                                           Limit              Grades  Scripts in ``checks/``
======================  ===============================================  =================  ======  =======================
``xcheck``              No control output is unknown after reset, in a   none unknown       once    ``xcheck_tb.sv``,
                        four-state simulation of the RTL and of the                                 ``xcheck.py``
                        netlists
``scan-shift``          A pattern shifts through every scan chain of     every chain as     once    ``scan_shift_tb.sv``,
                        the netlists, with the length and output         tabled, 256 bits           ``scan_shift.py``
                        polarity of the chain table                      intact
``slvt-share``          Share of SLVT cells per level and over the       32% of cells       once    ``slvt_share.py``
                        engine
``flat-timing``         Setup and hold across both levels, each mode at  no negative slack  each    ``flat_load.tcl``,
                        SS and FF, at the grade's period                                            ``flat_timing.tcl``,
                                                                                                    ``flat_timing.py``
``insertion-skew``      Flat clock insertion delay and skew of ``clk``   600 ps, 100 ps     once    ``insertion_skew.tcl``,
                        at every flip-flop and SRAM clock pin                                       ``insertion_skew.py``
``bus-plan``            Writes the bus plan with the flat setup slack    none, a document   both    ``bus_plan.py``
                        of each fill bus and return lane segment at
                        833 ps and at 1000 ps
``budgets``             Each partition's port budgets, as its            every budget met   each    ``budgets.py``,
                        constraints of the grade give them, against                                 ``budget_joins.tcl``
                        the grade's column of the budget table and the
                        flat run at the partition pins at the grade's
                        period, and each level's IR drop from the
                        grade's sign-off run against its share; writes
                        both grades into ``doc/budgets.rst``
``worst-paths``         The twenty worst flat paths over every path      none, a list       each    ``worst_paths.tcl``,
                        group, setup at SS and hold at FF in both                                   ``worst_paths.py``
                        modes, each with its class and level
``fill-bandwidth``      Sign-off's bench figure ``bench_fill_gbps`` of   the goal of the    each    ``fill_bandwidth.py``
                        the workload run at the grade's period, from     grade's limits,
                        the grade's top sign-off report                  50 GB/s
======================  ===============================================  =================  ======  =======================

Beside these, ``make latency-netlist`` runs the latency test on the routed
netlists and fails on any figure that differs from the RTL's or passes the
plan, and ``make check-routed`` holds the routed levels to their floorplan
and scan targets, routed utilization within one point among them. Neither
depends on the period, so each runs once for both grades.

``make -k checks`` runs all nine, each that depends on the period for both
grades (`Speed grades`_), and ``make -k checks-bad`` runs each check on its
bad inputs, where it must fail. The simulator and the layout tool are called
as ``tools/checks.mk`` gives them, with two threads each, and every run has a
time-out of ten minutes.

Speed grades
============

One set of layouts, built at 833 ps, is signed off at two speed grades: the
1000 MHz grade, with ``clk`` at 1000 ps, and the 1200 MHz grade, with ``clk``
at 833 ps. Each check that depends on the period runs for each grade on the
same layouts, with the grade's inputs listed below, and writes under
``build/checks/GRADE/``, so that the outputs of both grades stand side by
side.

=============================  =======================================  =======================================
Input                          1000 MHz                                 1200 MHz
=============================  =======================================  =======================================
``clk`` period, func mode      1000 ps                                  833 ps
Constraint files               ``constraints/LEVEL.sdc``                ``constraints/LEVEL_1200.sdc``
Budget table column, func      ``func``                                 ``func_1200``
Budget table column, shift     ``shift``                                ``shift``
Sign-off runs, for parasitics  ``build/signoff/LEVEL``                  ``build/signoff/LEVEL_1200``
and figures
Sign-off configurations        ``signoff/LEVEL.toml``                   ``signoff/LEVEL_1200.toml``
Limits, for the fill goal      ``signoff/pwe_top.limits.toml``          ``signoff/pwe_top_1200.limits.toml``
Outputs                        ``build/checks/1000/``                   ``build/checks/1200/``
=============================  =======================================  =======================================

Such a check has a target for each grade, ``CHECK-1000`` and ``CHECK-1200``
(``flat-timing-1200``, ``budgets-1000``), and the plain target ``CHECK`` runs
it for both, or for the one grade that ``CHECKS_GRADE`` names
(``make flat-timing CHECKS_GRADE=1200``). ``make checks-1000`` and ``make
checks-1200`` run every check of one grade that depends on the period. Each
flat session records the grade that its constraints chose (``pwe_grade``) and
the period that they gave ``clk``, and ``flat-timing``, ``budgets`` and
``bus-plan`` refuse a session of another grade or period. The per-grade
targets are listed below.

====================  =================================================================================
Target of a grade     Output under ``build/checks/GRADE/``
====================  =================================================================================
``flat-timing-G``     ``flat/``: both modes at SS and FF, with the functional sessions' segment reports
``worst-paths-G``     ``worst/worst_paths.txt``
``budgets-G``         ``budgets/``: evaluated constraints, join reports and ``figures.json``, judged
``fill-bandwidth-G``  ``fill_bandwidth.txt``
``insertion-skew-G``  ``insertion/``
====================  =================================================================================

The documents take both grades. ``make bus-plan`` writes ``doc/bus_plan.rst``
with each segment's setup slack at 833 ps and at 1000 ps, and ``make budgets``
writes the generated section of ``doc/budgets.rst`` with both columns of the
table and the margins at each grade's period. With ``CHECKS_GRADE`` set they
are written as ``build/checks/GRADE/bus_plan.rst`` and
``build/checks/GRADE/budgets.rst`` instead, so that ``doc/`` always holds both
grades.

The checks below do not depend on the period and run once for both grades.

======================  ==========================================================================
Check                   Why the period does not matter
======================  ==========================================================================
``xcheck``              A zero-delay simulation, judged on clock edges: reset and the samples
                        count cycles, so the bench's 1 ns clock stands for both periods
``scan-shift``          The shift mode runs at 10 ns in both grades, in a zero-delay simulation
``slvt-share``          Cells of the DEFs, which both grades share
``insertion-skew``      Clock arrivals do not depend on the period. It runs with the 1200 MHz
                        grade's constraints and sign-off parasitics, or those of the grade that
                        ``CHECKS_GRADE`` names; ``insertion-skew-1000`` runs it with the other's
``latency-netlist``     Counts ``clk`` cycles in zero-delay runs of the RTL and the netlists; the
                        bench's 1 ns clock stands for both periods, and a run of the RTL with
                        ``clk`` at 833 ps gave the same 3, 3, 4, 4 and 2, 2, 3, 3 cycles
``check-routed``,       Floorplan, scan, routing, fill and utilization targets of the DEFs
``check-floorplan``
======================  ==========================================================================

Inputs
======

Every level is read from the routed database of the layout flow, the
``final`` stage, which holds the clock trees, the stitched scan chains and
the extracted wires. The files of a level are chosen by the make variables
below.

==============================  ====================================================  ================================
Variable                        Meaning                                               Default
==============================  ====================================================  ================================
``CHECKS_GRADE``                The one speed grade that the checks of a grade run    both, 1000 and 1200
                                for, 1000 or 1200
``CHECKS_STAGE``                Stage of the layout flow read at every level          ``final``
``CHECKS_NETLIST_LEVEL``        Netlist of one level                                  ``build/LEVEL/STAGE.v``
``CHECKS_DEF_LEVEL``            DEF of one level                                      ``build/LEVEL/STAGE.def``
``CHECKS_SPEF_LEVEL_CORNER``    Parasitics of one level at SS or FF                   as below
``CHECKS_SIGNOFF``              Folder of the sign-off runs                           ``build/signoff``
``CHECKS_SIGNOFF_LEVEL_GRADE``  Sign-off run of one level for one grade, for its      ``CHECKS_SIGNOFF/LEVEL``,
                                SPEF, IR drop and fill figure; without ``_GRADE``     ``CHECKS_SIGNOFF/LEVEL_1200``
                                for both grades
``CHECKS_PARASITICS``           ``extracted``, ``signoff`` for sign-off's extraction  ``extracted``
                                alone, or ``estimated`` for a placed stage
``CHECKS_CHAINS_LEVEL``         Chain table of one level                              ``build/LEVEL/scan_chains.tsv``
``CHECKS_STAMP_LEVEL``          Stage stamp of one level, whose constraint checksums  ``build/LEVEL/STAGE.stamp``
                                the budgets compare; the bus plan reads every stamp
                                in its folder
``CHECKS_CONFIG_LEVEL_GRADE``   Sign-off configuration of one level for one grade;    ``signoff/LEVEL.toml``,
                                without ``_GRADE`` for both grades                    ``signoff/LEVEL_1200.toml``
``CHECKS_DB_LEVEL``             Database of a placed stage, for the wire estimate     ``build/LEVEL/STAGE.odb``
``CHECKS_SLVT_LEVEL``           Netlist or DEF counted for the SLVT share             the level's DEF
``LEVEL``                       The one level that ``slvt-share`` counts              every level and the engine
``XCHECK_DESIGN``               Design file whose RTL ``xcheck-rtl`` runs             ``designs/pwe_top.json``
``CHECKS_RTL``                  RTL folder in which the bus plan finds its stations   ``rtl``
``CHECKS_RTL_SOURCES``          Tracked sources of that RTL, whose commit the bus     ``CHECKS_RTL``
                                plan records
==============================  ====================================================  ================================

A missing input stops the check. No check has a file of the layout flow as a
make prerequisite, because make would then rebuild the layout, so every check
runs afresh on its inputs as they stand.

The parasitics of a level at a corner are taken from the first of the files
below that qualifies. An extraction qualifies only when it is no older than
the level's DEF, from which it was made. The reports name every SPEF read,
with its kind, and every extraction passed over, with the reason.

====  ============================================  ============  ==========================================
Rank  File                                          Kind          Taken when
====  ============================================  ============  ==========================================
1     ``CHECKS_SPEF_LEVEL_CORNER``                  given         set
2     the grade's sign-off run of the level,        sign-off      present and no older than the DEF
      ``parasitics/SS.spef``, ``FF.spef``
3     ``build/LEVEL/STAGE.spef``                    layout        present and no older than the DEF, and
                                                                  ``CHECKS_PARASITICS`` is not ``signoff``
====  ============================================  ============  ==========================================

Sign-off extracts its SS view with maximum and its FF view with minimum RC.
The kit has a single set of extraction rules, so both files are the same on
this design, and the layout's own extraction is one file for both corners.
Both grades read the same layouts, so their sign-off runs extract the same
wires. With ``CHECKS_PARASITICS=estimated``, for a stage before routing, every
level's wires are estimated from its placed database instead and written as
SPEF under ``build/checks/parasitics/``, once for both grades.

Four-state simulation after reset
=================================

The testbench ``checks/xcheck_tb.sv`` drives ``pwe_top`` with every input at 0,
``scan_en`` and ``test_mode`` included, and applies the sequence below. The
simulator starts every register and SRAM word unknown.

===============================  ==========================================
Step                             Value
===============================  ==========================================
``clk``                          1 ns period
``ring_clk``                     10 ns period, first edge at 3.3 ns
``rst_n``, ``ring_rst_n``        low from the start, released at 100 ns
First sample of core outputs     falling ``clk`` edge 17
First sample of ring outputs     falling ``ring_clk`` edge 7
Run after the release            400 ``clk`` cycles
===============================  ==========================================

Each output is sampled at the falling edge of its own clock, from the first
sample on, in reset and after it. The outputs are judged as listed below. A
data output may be unknown while its valid is low.

=================================  ========  ======================================
Output                             Kind      Judged
=================================  ========  ======================================
``coreN_cmd_ready``                control   every sample
``coreN_ld_valid``                 control   every sample
``coreN_ld_error``                 control   every sample
``coreN_ld_data``                  data      while ``coreN_ld_valid`` is 1
``pb_req_valid``                   control   every sample
``pb_req_addr``, ``pb_req_tag``    data      while ``pb_req_valid`` is 1
``ring_out``                       control   every ring sample
``scan_out[40]``                   control   every ring sample, as ``scan_en`` is 0
``scan_out`` other bits            control   every core sample, as ``scan_en`` is 0
=================================  ========  ======================================

Each scan output is judged on its own, since the stitched chain behind it ends
on a flip-flop of its own. Chain 40 holds the top's ``ring_clk`` flip-flops and
is reset with the ring domain, so its output is sampled with the ring
outputs. A chain that ends on a flip-flop without reset leaves its scan output
unknown after reset.

``xcheck-rtl`` runs the RTL of the design file ``XCHECK_DESIGN``
(``designs/pwe_top.json``) with the macro and clock gate models of
``macros/``. ``xcheck-netlist`` runs the netlists of the
three levels with the kit's cell models, read from the kit's own folder, and
with timing checks off. The kit has models of its RVT cells only, so every LVT
and SLVT cell used is written into ``build/checks/xcheck/cells.v`` as a
wrapper of its RVT twin, and tap, fill and decap cells as empty modules. The
run fails on any unknown sample, on a simulator error, and on a log without
its verdict or sample count.

Scan shift simulation
=====================

``make scan-shift`` shifts a pattern through every chain of the engine. The
testbench ``checks/scan_shift_tb.sv`` drives ``pwe_top`` on the netlists of the
three levels, linked as in ``xcheck-netlist`` and with the same cell models,
in the sequence below.

===============================  ==========================================
Step                             Value
===============================  ==========================================
``scan_en``, ``test_mode``       1 from the start
``clk``, ``ring_clk``            10 ns period each, in phase, first rising
                                 edge at 5 ns
``rst_n``, ``ring_rst_n``        0 throughout
Other inputs                     0
Pattern                          one 32-bit LFSR per chain, each with its
                                 own seed, one bit a cycle on ``scan_in``
Sample of ``scan_out``           each falling ``clk`` edge, before the next
                                 bit is driven
Shift cycles                     longest chain of the table plus 256
===============================  ==========================================

Every register starts unknown, and no chain crosses between the two clocks,
so chain 40 on ``ring_clk`` shifts beside the chains on ``clk``. A chain of L
flip-flops shows the bit driven in cycle k at its scan output in cycle k + L,
so the latency at which the output repeats its own input pattern, from then
to the end of the run, is the chain's length. Its polarity is the parity of
the inversions along the chain.

The script ``checks/scan_shift.py`` reads the top's chain table,
``build/pwe_top/scan_chains.tsv``, which lists all 42 chains with the
partitions' chains and the inverters of the top's port buffers. For every
chain it requires the following:

* its own pattern arrives at exactly one latency, and every later sample
  is known and equal to it, at least 256 bits;
* the latency equals the chain's flip-flop count in the table;
* the output is inverted exactly when the table's inversion count is odd,
  as its output column also says.

A chain whose own pattern does not arrive is reported with the other chain's
pattern that its output carries, or as unknown or stuck. The per-chain
results are written to ``build/checks/scan_shift/chains.tsv``. The run fails
on any failing chain, on a table whose columns, chain numbers or polarities
do not agree, on a log line it cannot read, and on a simulator error.

SLVT share
==========

A level's share is the number of its standard cells whose master ends in
``_SL`` over all its standard cells. Tap, fill and decap cells are left out,
and so are the SRAMs and the partitions. The engine's share counts each
partition as many times as the top instantiates it, which the check reads from
the top's own DEF, so each slice counts four times. The check fails when a
level or the engine is above 32% of cells.

Flat timing
===========

Each mode (``func``, ``shift``) is timed at SS and at FF in a session of its
own. A session reads the corner's Liberty of the three threshold flavours and
the SRAMs' typical views, links the netlists of the partitions and of the top
as one design under ``pwe_top``, and reads the top's SPEF and each partition's
SPEF under the path of every instance of it (``u_prefetch``, ``u_slice0`` to
``u_slice3``). It then reads the grade's ``constraints/pwe_top.sdc`` or
``constraints/pwe_top_1200.sdc`` for the mode, which
sets the 5% derates, and derates the SRAMs, whose views are typical only, by
10%.

Every net with a load must be annotated. A loaded net without parasitics
means that a SPEF does not belong to its netlist, and the session fails.
Drivers of dangling nets, which synthesis leaves on adders, have no wire and
are only counted.

Clocks are propagated once a clock tree is built. A tree is taken as built
when no net drives more than 64 clock sinks. A routed stage without a tree
fails, and a placed stage is timed with ideal clocks, which its report says.

The check fails on a negative setup or hold slack in any mode or corner, and
on any warning or error in a session's log beyond the two that every run
gives: the design is linked from Liberty alone, and fill, tap and decap cells
become empty boxes. Any other cell that becomes an empty box fails the check.
The failing endpoints of each session are listed once each, with their worst
slack, and summed by level, register or macro pin, worst first. The reports,
worst paths and endpoint lists lie under ``build/checks/GRADE/flat/``. The
check also fails on a session whose constraints chose another grade than the
one judged, or whose functional ``clk`` period is not the grade's.

Insertion delay and skew
========================

The session of each corner takes the late arrival of the rising ``clk`` edge,
with the 5% late derate, at every flip-flop clock pin and every SRAM clock pin
of both levels, the write clocks of the staging SRAMs included. The insertion
delay is the latest arrival from the ``clk`` port, and the skew is the latest
less the earliest. The ``ring_clk`` sinks are counted and left out. The check
fails when the insertion delay passes 600 ps or the skew passes 100 ps at
either corner, when a clock pin is reached by no clock, when a session log
holds an unexpected warning, and before the clock tree is built.

Bus plan
========

``make bus-plan`` writes ``doc/bus_plan.rst`` from the functional sessions of
the flat timing check of both grades: the worst setup path at SS at 833 ps
and at 1000 ps, and the worst hold path at SS and at FF, of every fill bus and
return lane segment, for each of its destinations. The path, its repeaters
and layers, and the hold slack are those of the 833 ps sessions, the layouts'
own; the page lists any segment whose worst setup path moves at 1000 ps and
any hold slack that differs between the grades. The stations at both ends are found by the register names that
their RTL modules assign, under the partition instances that the top's
netlist holds. Each segment's feedthroughs and its repeater chain, in path
order and by level, are read from the cells on its worst setup path. Its
layers are read from the routing of its nets in the DEF of each level, at the
top and inside the partitions apart. F1 and F4, which end at SRAMs with
typical-only views, are marked as estimates. The plan names the stage, the
commit and every input with its time and checksum, each grade's constraint
file and parasitics among them. It is a generated file, and its generator is
``checks/bus_plan.py``.

Budgets
=======

``make budgets-GRADE`` evaluates each partition's constraint file of the
grade on its netlist, runs the flat timing of the grade at every partition
pin, and writes the grade's figures to ``build/checks/GRADE/budgets/``. Every
budget that the constraints give, in both modes, must equal the budget
table's column of the grade (``func`` or ``func_1200`` in the func mode,
``shift`` in the shift mode), each group must meet its budget at the pins
with a non-negative flat slack at the grade's period, the files that the
constraints read must be those that the layout stamps record, and each
level's IR drop in the grade's sign-off run must stay within its share.
``make budgets`` writes the figures of both grades into the generated section
of ``doc/budgets.rst``, both columns side by side with the margin at each
grade's period, and fails when a grade misses.

Fill bandwidth
==============

The fill bandwidth is sign-off's bench figure ``bench_fill_gbps``, measured by
the testbench's workload run on the RTL in the top's sign-off run. ``make
fill-bandwidth-GRADE`` reads it from the grade's top report,
``build/signoff/pwe_top/report.json`` for 1000 MHz and
``build/signoff/pwe_top_1200/report.json`` for 1200 MHz, and holds it to the
goal of the grade's limits, 50 GB/s in both. The bench check's ``clk`` item
must say that the runs applied the grade's period (1.0 or 0.833 ns), so that a
figure measured at the other period cannot stand for the grade. The bench
toggles ``clk`` at whole picoseconds, so 833 ps is applied as 834 ps. A longer
period moves no more bytes a second, so a figure measured at the grade's
period lengthened by at most 1 ps is a lower bound of the grade's and stands,
and the verdict names the period applied; a shorter period, or a longer one
than that, fails. A missing report, figure or item fails the check.

Equivalence with release 2.0
============================

Release 2.1 puts a clock gate ahead of each SRAM clock pin, enabled by that
SRAM's own enable, and changes nothing else. ``make equiv-release20`` proves
the 2.1 RTL equal to release 2.0's RTL, read from git at 34fe51c, register for
register. It runs for the slice and the prefetcher, which hold the SRAMs, and
for the top, where the partitions are black boxes compared at their pins. The
SRAMs are black boxes as well, compared at their pins. Each level passes the
four proofs below, and a proof passes only when the equivalence checker ends
with equality. A difference, an undecided proof or a time-out fails.

=========  =====================================================================
Proof      Compares
=========  =====================================================================
release    Release 2.0's netlist, from the current synthesis script, with
           release 2.0's RTL
own        The 2.1 netlist with the 2.1 RTL, every SRAM pin included
registers  The 2.1 netlist with release 2.0's netlist, registers paired by name,
           every register's next state and every SRAM pin compared
netlist    The 2.1 netlist with release 2.0's RTL
=========  =====================================================================

The registers and netlist proofs leave out one difference, the SRAM clock
pins. These are ``clk`` of each window SRAM and ``rclk`` and ``wclk`` of each
staging SRAM. Each such pin is compared as the clock ahead of its gate, and
the proof stops with an error where a gate's enable is not the net on its
SRAM's ``ce_in``, ``ren_in`` or ``wen_in``. Every other SRAM pin, the enables,
write enables, addresses and write data among them, is compared, and so is
every register. The gate removes only edges at which the SRAM's
enable is low, and at such an edge the SRAM does nothing. The proof compares
pins and cannot see inside a black box, so that part rests on the SRAM's
behaviour, which the locked testbench checks on the RTL and the routed
netlists. Each run prints how many clock pins it left out at each level and
lists them in ``sram_clock_pins.txt`` in the proof's work folder.

The 2.1 RTL no longer passes ``make equiv-release12``, which compares the SRAM
clock pins with release 1.2's. Release 2.0 passed that proof at its own
commit, so ``make signoff`` now runs ``equiv-release20`` and its bad case in
its place, and both also run in CI.

``make equiv-release20-bad`` changes one operator of the window SRAM's enable
in a copy of release 2.0's slice, so that every LOAD and every cycle with the
window open enable the SRAM (``load_fire | window_open`` in place of
``load_fire & window_open``). It passes only when the slice's proofs fail, and the
registers proof finds differences at the window SRAMs' ``ce_in`` pins and at
no other point.

Both targets were run at 0976a86 from an empty build folder, with four
threads, beside other jobs on the machine, and gave the results below. Each
time includes the synthesis of both releases, although in CI the synthesis
step has built the 2.1 netlists before. The levels were run one by one, and
the whole target and its bad case twice through ``make test``.

================================  =============================================  ========
Target                            Result                                         Time
================================  =============================================  ========
``equiv-release20-pwe_slice``     equal, 8 SRAM clock pins left out              17 s
``equiv-release20-pwe_prefetch``  equal, 16 SRAM clock pins left out             20 s
``equiv-release20-pwe_top``       equal, no SRAM at this level                   9 s
``equiv-release20``               all three levels equal                         43, 48 s
``equiv-release20-bad``           failed as expected, at the 8 ``ce_in`` pins    10, 11 s
================================  =============================================  ========

Power by class
==============

``make power-classes`` splits the workload power that sign-off computed at
each of the six levels into SRAM, the SRAM power that sign-off adds, SRAM
clock gates, flops, clock tree, logic and leakage, from sign-off's
instance power table of the level (``POWER_SIGNOFF``, ``build/signoff`` by
default). The top counts its own cells and each partition at its own run's
figure, as sign-off does. It also lists the duty of every SRAM enable and
the activity of every SRAM clock pin as sign-off annotated them. It judges
no limit, since sign-off's goals do, but it fails when a table, column or
line cannot be read, or when the classes do not sum to sign-off's
``power_mw`` within 0.01 mW. ``make power-classes-bad`` cuts the slice's
instance table in the middle of a line and after a whole line, and must see
it stop on each.

Request port bench
==================

``make bench-ready`` runs ``tb/pwe_ready_tb.sv`` on the RTL, a bench of its
own beside the locked testbench. It holds ``pb_req_ready`` low while the
prefetch scheduler takes each of the 16 cores, and checks the credits, the
order of every half's requests, their tags, the round-robin order and the
fills, read back through loads (runs ``idle_take``, ``busy_take`` and
``mixed_ready``). Sign-off counts it as an extra bench of both tops for
coverage and mutants, and with it the mutant draw at ``pwe_top_1200`` is
caught whole. ``make bench-ready-bad`` runs it on a copy of the RTL whose
window credits ignore core 6's take while the ready is low, and must see
``idle_take`` and ``busy_take`` fail.

Release 2.0 layouts
===================

Release 2.0 misses the power goals of release 2.1, so it is reproduced from
its own commit, 34fe51c. ``make release20-check RELEASE20_BUILD=DIR`` holds
the six routed DEF and GDS files of a build of that commit to the checksums
of r27 in ``releases/release_2.0.sha256``, and ``make release20-check-bad``
must see a copy with one byte of the top's stream changed fail on that file
alone.

Bad inputs
==========

Each check is seen to fail on the input listed below, which lies under
``tests/cases/checks/``. Each target passes only when the check fails for the
reason given. A target ending in ``-G`` runs for each grade (``-1000``,
``-1200``), and the plain target for every grade of the run.

======================  ====================================  ==================================================
Target                  Input                                 Expected failure
======================  ====================================  ==================================================
``xcheck-bad``          ``xcheck_no_reset.txt``, a copy of    ``core0_cmd_ready``, ``core4_cmd_ready``,
                        the slice netlist whose core 0        ``core8_cmd_ready`` and ``core12_cmd_ready``
                        ready register keeps its power-up     unknown, and no other output beyond those that
                        value                                 the unchanged netlists leave unknown
``scan-shift-bad``      ``scan_swap.txt``, a copy of the top  chains 3 and 4 carry each other's pattern, and
                        netlist with ``scan_in[3]`` and       no other chain fails
                        ``scan_in[4]`` swapped
``scan-shift-bad``      ``scan_cut.txt``, a copy of the       chains 9, 17, 25 and 33 never show their
                        slice netlist with ``scan_in[1]``     pattern, and no other chain fails
                        tied low
``slvt-share-bad``      ``slvt_over.def``                     40% of cells SLVT
``flat-timing-bad-G``   ``flat_timing_uncertainty.sdc``       negative setup slack at the grade's period; the
                        (1000 MHz) or                         same session judged as the other grade's is
                        ``flat_timing_uncertainty_1200.sdc``  refused for its grade and its ``clk`` period
                        (1200 MHz): the grade's top
                        constraints with 730 ps of setup
                        uncertainty
``bus-plan-bad``        ``bus_plan_no_path.json`` in place    no path between the stations of F3 to slice 2
                        of one segment's report at 833 ps
``bus-plan-bad``        the 833 ps sessions given as the      constraints of grade 1200 given as grade 1000
                        1000 MHz grade's
``insertion-skew-bad``  ``insertion_wide.tsv``                insertion delay of 655.5 ps and skew of 200.5 ps
``budgets-bad-G``       the grade's func join report with     ``u_slice1/fill_in_data[5]`` late against the
                        ``u_slice1/fill_in_data[5]`` at       budget of its group (``Fill, west``) in the
                        5000 ps                               grade's column
``budgets-bad-G``       ``budgets_drops/not_measured`` as     no figure ``ir_drop_pct``
                        the top's sign-off run
``budgets-bad-G``       a copy of the budget table with the   the constraints give the table's old budget, and
                        prefetcher's status outputs moved     the copy's column gives another
                        by 5 ps in the grade's column
``budgets-bad-G``       the same move in the other grade's    no difference from the table reported: this case
                        column                                must pass the comparison
``fill-bandwidth-bad``  ``fill_bandwidth/missing``, absent    no sign-off report
``fill-bandwidth-bad``  ``fill_bandwidth/no_figure``          no figure ``bench_fill_gbps``
``fill-bandwidth-bad``  ``fill_bandwidth/under_goal``,        45.00 GB/s, under the goal of 50 GB/s
                        45 GB/s
``fill-bandwidth-bad``  ``fill_bandwidth/other_period``,      the bench applied ``clk`` at 1 ns, the grade's
                        a bench at 1.0 ns judged as the       period is 0.833 ns
                        1200 MHz grade's
``fill-bandwidth-bad``  ``fill_bandwidth/faster``, a bench    the bench applied ``clk`` at 0.832 ns, the
                        at 0.832 ns judged as the 1200 MHz    grade's period is 0.833 ns
                        grade's
``fill-bandwidth-bad``  ``fill_bandwidth/two_ps_longer``, a   the bench applied ``clk`` at 0.835 ns, the
                        bench at 0.835 ns judged as the       grade's period is 0.833 ns
                        1200 MHz grade's
======================  ====================================  ==================================================

The bad netlists are written from the case files into
``build/checks/xcheck/bad/`` and ``build/checks/scan_shift/bad/`` at every run.
``xcheck-bad`` first runs the unchanged netlists, whose unknown outputs it
allows, and fails if one of the case's named outputs is among them.

Results
=======

``make signoff`` runs every check above after the sign-off runs whose
parasitics they read, for both grades, and ``make checks-bad`` runs the bad
cases. The results of each whole run, with the inputs that it read, are in
its run record in ``runs/``; the latest is named in the README.
