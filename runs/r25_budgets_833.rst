..
   ============================================================================
   r25_budgets_833.rst: the slice's budgets at 833 ps, fourth attempt
   ============================================================================

===================================================================
r25: the slice's gates and feedthroughs, and the top's hold cells
===================================================================

r24 left five of the slice's budget groups missed at 833 ps. This run is the
fourth attempt at them, after the three trial layouts that r24 records. It
was laid out in a build folder of its own, seeded with r24's layouts, one
change at a time from c7e57f6, and every level was laid out again with
``make layout-pwe_slice layout-pwe_prefetch layout-pwe_top`` where a change
reached it. The slice was judged alone on its own extraction at each step
(the flow's final report, and the worst path of each port group with the
slice's constraints at SS). Each full build was judged by the budgets
check's measure at 833 ps on the layouts' own extraction, with the drop
figures left out, since these builds had no sign-off run; the drops were not
judged here. Sign-off of the slice and the prefetcher was run once, on the
sixth build. The last build's inputs are those of b5d49f6, and r26 built
them again from a clean checkout, where the slice's routed utilization came
out over its target; r26 gives what changed after it.

Causes
======

Three causes were read from r24's paths.

* **Command gates.** The slice's ``cmd_valid`` inputs end at the enable of
  the skid's clock gate, whose setup at SS is 57 ps in the synthesized
  ``ICGx1`` RVT, against 34 ps in the SLVT gate. With the gate clocked 82 ps
  before the register that the budgets count from, that path kept 14.8 ps
  inside the slice at a 580 ps budget.
* **Feedthrough port buffers.** The slice's bare input ports get a
  ``BUFx4f`` LVT buffer that is kept as placed, so repair cannot size it.
  On the fill feedthrough it took 42 ps of 119 ps, and repair put a
  ``BUFx12f`` ahead of it at the pin instead.
* **The top's hold cells.** At FF the top's own timing counts the handler
  and ready inputs from a station register, whose tree is 13.5 ps earlier
  than the register that flat timing counts from, so the top pads them more
  than flat timing needs (flat hold slack at FF 19.4 ps on ``cmd_valid``,
  21.6 ps on ``cmd_data``, 31.4 ps on ``pb_req_ready``). Its hold cells
  were RVT and LVT delay cells and buffers, which took 2.3 to 2.6 times
  their FF delay at SS; an SLVT buffer takes 1.6 times.

Steps
=====

====  ===========================================================  ============================================
Step  Change                                                       Result
====  ===========================================================  ============================================
A     Slice: every clock gate swapped to ``ICGx1`` SLVT before     Tree 194.6 to 212.9 ps. The fill
      the tree; the feedthrough outputs asked for 30 ps more       feedthrough gained nothing (the port
      than their budgets in the layout alone; ``cmd_valid`` 610    buffer stayed); return lane 0 outputs
      and ``cmd_data`` 600 ps                                      -22.0 ps, left by the repair. Not kept.
B     Slice: the feedthrough inputs' port buffers ``BUFx12f``      661 port buffers SLVT; fill feedthrough
      SLVT                                                         117 ps; lane 0 outputs -23.6 ps, the
                                                                   repair again short of the 30 ps. Not kept.
C     Slice: layout margin 15 ps                                   Tree 187.1 to 211.3 ps; feedthroughs
                                                                   113.6 ps (fill) and 99.1 ps (return),
                                                                   from 119.1 and 116.8 ps; ``cmd_valid``
                                                                   +12.7 ps and ``cmd_data`` +3.0 ps inside
                                                                   at 610 and 600 ps; lane 0 +1.6 ps
D     Margin 10 ps; fill 310 and 340 ps, return 340 and 315 ps;    3 of 27 groups missed: return lanes 1 to
      every level laid out                                         3 out -3.1 ps, ``pb_req_ready`` -32.7 ps
                                                                   (two ``BUFx4`` RVT of the top's last
                                                                   hold stage), prefetcher control in
                                                                   -4.6 ps
E     Return 320 and 335 ps; the top's FF sessions free the        2 missed: ``cmd_valid`` -4.2 ps (614.2
      small SLVT buffers and bar the small RVT and LVT ones;       ps), prefetcher control -9.4 ps. The
      prefetcher control in 205 ps                                 top's hold repair took ``BUFx5`` RVT,
                                                                   which was not barred. Not kept.
F     The top's FF sessions bar every RVT and LVT buffer and       27 of 27 met, least margin 4.4 ps
      delay cell                                                   (return lanes 1 to 3 out); sign-off of
                                                                   the prefetcher failed (below). Not kept.
G     Prefetcher control in back to 180 ps; the top's budget       27 of 27 met, least margin 8.1 ps; the
      views hold those inputs to 15 ps less (b5d49f6)              prefetcher's layout equal to r24's
====  ===========================================================  ============================================

In step F the prefetcher, laid out again for its control input budget of
205 ps, missed sign-off's setup by 1.3 ps (``ret_in_credit[11]`` to
``u_window.credits[22]``), its drop limit (0.906% against 0.8%, at a clock
buffer) and the clock slew limit (60.4 ps against 60 ps). Its control
inputs keep 436 ps inside, so the budget does not reach those paths: the
layout as a whole came out otherwise. In step G the prefetcher's rows are
r24's again, and its routed DEF is byte for byte r24's, so the flow repeats
exactly at its fixed thread count. The 15 ps go into the top's budget views
alone (``FLOW_BUDGET_TIGHTEN_pwe_prefetch`` in the flow), so the top builds
the hub's settings paths to 165 ps while the prefetcher and sign-off keep
180 ps.

The slice's sign-off on step F's slice, which step G kept unchanged, passed
every check but two that the step had not brought up to date: ``sdc``,
whose port entries still held r24's budgets, and ``record``. b5d49f6
regenerates the port entries.

Before and after
================

Budget groups at 833 ps, flat figure against the budget, in ps. r24 is read
on sign-off's parasitics, step G on the layouts' own extraction. Groups not
listed met in both with at least 13 ps.

==============================================  ===============  ===============
Group                                           r24 (8936873)    Step G (b5d49f6)
==============================================  ===============  ===============
Slice, handler ``cmd_valid`` in                 599.5 / 580      583.3 / 610
Slice, handler ``cmd_data`` in                  588.3 / 575      566.6 / 600
Slice, fill west in                             307.1 / 335      294.1 / 310
Slice, fill east out                            335.0 / 310      306.7 / 340
Slice, return east in                           344.0 / 335      287.9 / 320
Slice, return west lanes 1 to 3 out             322.6 / 305      318.7 / 335
Prefetcher, ``pb_req_ready`` in                 526.4 / 560      536.0 / 560
Prefetcher, control in                          157.3 / 180      156.5 / 180
Prefetcher, scan in                             275.0 / 305      296.9 / 305
Groups missed                                   5 of 27          0 of 27
==============================================  ===============  ===============

The slice alone, at SS on its own extraction, with the budgets of each
column (step G's with the layout margin of 10 ps taken out):

==============================================  ==================  ==================
Figure                                          r24                 Step G
==============================================  ==================  ==================
Fill feedthrough, pin to pin                    119.1 ps            114.2 ps
Return feedthrough, pin to pin                  116.8 ps            101.2 ps
``cmd_valid`` inside, worst end                 +14.8 ps (gate)     +13.8 ps (gate)
``cmd_data`` inside, worst end                  +31.4 ps            +4.3 ps
Fill feedthrough slack                          -5.7 ps             +2.8 ps
Return feedthrough slack                        +1.3 ps             +11.8 ps
Clock tree after repair, SS                     188.2 to 216.3 ps   170.9 to 204.2 ps
==============================================  ==================  ==================

The top's flow read setup +57.8 ps and hold +23.3 ps at its final stage
(r24's build: +26.4 and +37.4 ps). Its hold cells are now 1,129
``HB1xp67``, 420 ``HB2xp67`` and 30 ``BUFx`` SLVT, beside 314 RVT and LVT
ones from the repairs at SS, which keep the top's dont-use list. On step
F's layouts, flat
timing at 833 ps on the layouts' own extraction read setup +30.3 ps at SS
and hold +4.8 ps at FF, and the flat insertion 468.3 to 519.7 ps (skew 51.4
ps) at SS and 316.9 to 354.9 ps (38.0 ps) at FF. Step G's own checks are
r26's.

What limits it
==============

The handler inputs stay a window. The slice keeps 13.8 and 4.3 ps inside at
610 and 600 ps, so those budgets cannot rise much further, and their flat
figures move with the top's hold cells, which the top pads against a station
register that is still 13.5 ps earlier at FF than the register flat timing
counts from. The station's own tree level with the partitions' at FF, and
the slice's port register advance of S2, were not made.
