..
   ============================================================================
   r14_plan_budgets.rst: both levels built to the plan's port budgets
   ============================================================================

=====================================================
r14: both levels built to the plan's port budgets
=====================================================

To measure the least share of a port path that the top can reach, the budget
table was set to the plan's figures (Allanite-PWE Timing Budgets, Slice ports
and Prefetcher ports, column Plan) in a scratch checkout of 18e0568, and
every level was synthesized and laid out again, the top on budget views of
that table. The plan gives the partitions more time than the table at every
group, and the top less. The run was judged by the flat timing and budgets
checks on the layouts' own extraction; nothing of it was signed off.

Results
=======

The top missed 15 of the 27 groups, as listed below for the func mode at SS.
Each figure is the latest arrival at the pins (inputs) or the time needed
after them (outputs), counted from the partition's mean clock arrival.

==============  ==========================  ======  =====  ======  =========
Level           Group                       Plan    r14    Margin  r13 (table)
==============  ==========================  ======  =====  ======  =========
slice           Handler cores, valid        490     586.8  -96.8   625.9
slice           Handler cores, data         490     596.6  -106.6  646.6
slice           Handler cores, output       490     509.7  -19.7   548.6
slice           Fill, east                  320     385.0  -65.0   336.5
slice           Return, east                400     416.1  -16.1   333.7
slice           Return, west, lanes 1 to 3  320     383.1  -63.1   348.1
slice           Scan, input                 240     418.9  -178.9  404.9
slice           Scan, output                240     259.0  -19.0   287.8
prefetcher      Packet buffer, ready        440     511.2  -71.2   489.3
prefetcher      Packet buffer, response     440     528.3  -88.3   553.4
prefetcher      Control, input              125     160.9  -35.9   214.9
prefetcher      Scan, input                 240     352.6  -112.6  378.4
==============  ==========================  ======  =====  ======  =========

The scan inputs of both partitions also missed in the shift mode, by the same
figures. Flat timing met setup (+26.3 ps at SS) and missed hold by 0.3 ps at
SS inside slice 1 (``u_fill.write_data`` scan input). The prefetcher's own
layout ended at -28.5 ps of setup in the layout tool's reading, and its clock
tree came out at 161.3 to 209.1 ps as built, below its window; the flow of
this run did not yet stop on that (ddaa300 does).

Cause
=====

The top's share of a port path is set by more than its port buffer and wire.
The scan inputs all enter at the hub's south edge, at the west end, and the
wire to slice 3 is some 700 um long. Every partition input that a top port
drives needs 40 to 60 ps of hold delay at FF, since the top's port reference
is clocked that much ahead of the partitions' registers there, and that delay
is 70 to 100 ps at SS. The least share that the top reached therefore lies
90 to 180 ps above the plan's 40 ps on the handler and scan inputs and the
packet buffer inputs.

The least share also moves between builds: the top reached 489.3 ps at
``pb_req_ready`` in r13 against 511.2 ps here, with another prefetcher
layout, whose pin takes another hold figure. A budget derived from one run's
least share is as uncertain as the derivations of r09 to r12.

Outcome
=======

The budget table was not changed (Allanite-PWE Timing Budgets, Derivation
from the plan). Both levels are built to it, and in r13 every group met.
