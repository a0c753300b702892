..
   ============================================================================
   r21_budgets_833.rst: ready restructuring and the 1200 MHz budgets
   ============================================================================

=====================================================================
r21: the ready's restructuring and the 1200 MHz budget column
=====================================================================

After r19 and r20, four changes closed flat setup at 833 ps: the
prefetcher's registers that ``pb_req_ready`` steers now take the ready at a
select just ahead of them, the prefetcher's tree keeps every gate in place,
the budget table's func_1200 column is derived from the flat run at 833 ps,
and a hold column gives three input groups a least delay outside the pin.
Every level was laid out with ``make layout-all`` after each change, and the
figures were read by the project's checks at 833 ps on the layouts' own
extraction (``make flat-timing-1200 CHECKS_PARASITICS=layout`` and
``checks/flat_classes.tcl``). No sign-off run was made on these layouts.

Ready
=====

The ready reached the scheduler's reservation, tail, job and request
registers and the window's credit and next-half registers through six gates
(about 162 ps of the -56.3 ps path of r19). Each of these registers now has
its next state built for both values of the ready, and the ready selects one
just ahead of its D input, with the reset applied to both. The outcomes are
kept as nets, since synthesis otherwise folded them back into enables. No
register was added or removed, and ``make equiv-release12`` proves the
prefetcher equal to release 1.2's RTL register by register (4,289 registers
paired). The change costs 625 cells. On the placed prefetcher the class went
from +52.8 to +92.2 ps.

Flat, the path then missed by 54.4 ps all the same: with one gate behind the
ready, the prefetcher padded hold with 115 ps of cells inside its pin, and
the top another 88 ps ahead of it, since each level takes the other's side of
the pin as 0 ps. The handler inputs of the slices carried 152 ps of hold
cells for the same reason.

Prefetcher tree
===============

With the ready's select the prefetcher's tree spread over 55 to 72 ps with
the fill output registers' gate moved up the tree, against the 50 ps window,
at every sink cluster size. Left in place the tree came out 22.6 ps wide, at
195.0 to 216.4 ps after repair, and the fill output budget gives those
registers' pins the time instead.

Budgets
=======

The func_1200 column was derived from the flat run of the layouts with the
ready's select and the top of r20 (``make budgets-1200``). Each budget is the
group's latest flat figure at the pins plus 20 ps (5 ps on the feedthrough
groups, and half the flat setup slack where that is less), rounded up to
5 ps, and never under the plan's figure scaled by 833/1000 where that figure
is an arrival at an input. The first derivation also applied the rule to the
outputs that leave a register for another partition's input. That put the
prefetcher's fill pins 368 ps and the slice's return lane 0 pins 388 ps after
the clock in the top's budget views, past the slices' fill input budget of
335 ps and the prefetcher's lane 0 input budget of 140 ps. The top repaired
against -250 ps and built its long control wires as chains of small
inverters (-120.7 ps flat into the hub). Those two outputs therefore keep
room for the register to reach the pin (685 and 690 ps).

The hold column holds a least delay outside the pin for the ready and the
slices' handler inputs, which the top supplies against the partitions' views.
At 60 ps each, the top's padding left flat hold at FF 10.4 ps short on the
command registers and 5.7 ps short on the scheduler's request registers, so
``cmd_data`` and the ready take 40 and 45 ps, and the partitions pad the rest.
