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
registers. The checks of this page cover what it leaves out. They read both
levels of the engine at once, and check the targets of the specification that
no sign-off check measures. Each runs from the repository's root through make
and ends with a non-zero exit and a message when it fails, when an input,
report section or figure is missing, or when its tool stops. The checks are
listed below.

====================  ===============================================  =================  =======================
Target                Checks                                           Limit              Scripts in ``checks/``
====================  ===============================================  =================  =======================
``xcheck``            No control output is unknown after reset, in a   none unknown       ``xcheck_tb.sv``,
                      four-state simulation of the RTL and of the                         ``xcheck.py``
                      netlists
``slvt-share``        Share of SLVT cells per level and over the       32% of cells       ``slvt_share.py``
                      engine
``flat-timing``       Setup and hold across both levels, each mode at  no negative slack  ``flat_load.tcl``,
                      SS and FF                                                           ``flat_timing.tcl``,
                                                                                          ``flat_timing.py``
``insertion-skew``    Flat clock insertion delay and skew of ``clk``   600 ps, 100 ps     ``insertion_skew.tcl``,
                      at every flip-flop and SRAM clock pin                               ``insertion_skew.py``
``bus-plan``          Writes the bus plan with the flat slack of each  none, a document   ``bus_plan.py``
                      fill bus and return lane segment
====================  ===============================================  =================  =======================

``make -k checks`` runs all five, and ``make -k checks-bad`` runs each check
on its bad input, where it must fail. The simulator and the layout tool are
called as ``tools/checks.mk`` gives them, with two threads each, and every run
has a time-out of ten minutes.

Inputs
======

Every level is read from one stage of the layout flow, ``detail_place`` until
the design is routed. A stage or a file of one level is chosen by the make
variables below.

==============================  ====================================================  ================================
Variable                        Meaning                                               Default
==============================  ====================================================  ================================
``CHECKS_STAGE``                Stage of the layout flow read at every level          ``detail_place``
``CHECKS_NETLIST_LEVEL``        Netlist of one level                                  ``build/LEVEL/STAGE.v``
``CHECKS_DEF_LEVEL``            DEF of one level                                      ``build/LEVEL/STAGE.def``
``CHECKS_DB_LEVEL``             Database whose placement gives the wire estimate      ``build/LEVEL/STAGE.odb``
``CHECKS_SPEF_LEVEL_CORNER``    Extracted parasitics of one level at SS or FF         estimate from the placement
``CHECKS_SLVT_LEVEL``           Netlist or DEF counted for the SLVT share             the level's DEF
``LEVEL``                       The one level that ``slvt-share`` counts              every level and the engine
==============================  ====================================================  ================================

Where a level has no SPEF at a corner, its wires are estimated from its placed
database, written as SPEF under ``build/checks/parasitics/`` and read like an
extracted one. Every report names the parasitics that it read and says whether
they were estimated or extracted.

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
First sample of ``ring_out``     falling ``ring_clk`` edge 7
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
``ring_out``                       control   every sample
``scan_out``                       control   every sample, as ``scan_en`` is 0
=================================  ========  ======================================

``xcheck-rtl`` runs the RTL of ``designs/pwe_top.json`` with the macro and
clock gate models of ``macros/``. ``xcheck-netlist`` runs the netlists of the
three levels with the kit's cell models, read from the kit's own folder, and
with timing checks off. The kit has models of its RVT cells
only, so every LVT and SLVT cell used is written into
``build/checks/xcheck/cells.v`` as a wrapper of its RVT twin, and tap, fill and
decap cells as empty modules. The run fails on any unknown sample, on a
simulator error, and on a log without its verdict or sample count.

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
``u_slice3``). It then reads ``constraints/pwe_top.sdc`` for the mode, which
sets the 5% derates, and derates the SRAMs, whose views are typical only, by
10%.

Clocks are propagated once a clock tree is built. A tree is taken as built when
no net drives more than 64 clock sinks. Before the tree, each partition's clock
port drives thousands of them on one net, so the session times the clocks as
ideal and its report says so. The check fails on a negative setup or hold
slack in any mode or corner. Its reports, with the worst paths, lie under
``build/checks/flat/``.

Insertion delay and skew
========================

The session of each corner takes the late arrival of the rising ``clk`` edge,
with the 5% late derate, at every flip-flop clock pin and every SRAM clock pin
of both levels, the write clocks of the staging SRAMs included. The insertion
delay is the latest arrival from the ``clk`` port, and the skew is the latest
less the earliest. The check fails when the insertion delay passes 600 ps or
the skew passes 100 ps at either corner. Before the clock tree is built, the
check reports that no tree exists and fails.

Bus plan
========

``make bus-plan`` writes ``doc/bus_plan.rst`` from the functional sessions of
the flat timing check: the worst setup path at SS and the worst hold path at FF
of every fill bus and return lane segment, for each of its destinations. The
stations at both ends are found by the register names that their RTL modules
assign, under the partition instances that the top's netlist holds. Each
segment's feedthroughs and repeaters are read from the cells on its worst path,
and its layers from the routing of its nets in the DEF of each level, or
given as not routed. The plan is a generated file, and its generator is
``checks/bus_plan.py``.

Bad inputs
==========

Each check is seen to fail on the input listed below, which lies under
``tests/cases/checks/``. Each target passes only when the check fails for the
reason given.

======================  ====================================  ==================================================
Target                  Input                                 Expected failure
======================  ====================================  ==================================================
``xcheck-bad``          ``xcheck_no_reset.txt``, a copy of    ``core0_cmd_ready``, ``core4_cmd_ready``,
                        the slice netlist whose core 0        ``core8_cmd_ready`` and ``core12_cmd_ready``
                        ready register keeps its power-up     unknown, and no other output
                        value
``slvt-share-bad``      ``slvt_over.def``                     40% of cells SLVT
``flat-timing-bad``     ``flat_timing_uncertainty.sdc``,      negative setup slack
                        730 ps of setup uncertainty
``bus-plan-bad``        ``bus_plan_no_path.json`` in place    no path between the stations of F3 to slice 2
                        of one segment's report
``insertion-skew-bad``  ``insertion_wide.tsv``                insertion delay of 655.5 ps and skew of 200.5 ps
======================  ====================================  ==================================================
