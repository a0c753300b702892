..
   ============================================================================
   r04_closure.rst: closure of the first sign-off's layout misses
   ============================================================================

=====================
r04 Layout Closure
=====================

The layout misses of r03 were taken one cause at a time, each fix judged
with the sign-off group that had failed (``--only slack``, ``electrical``,
``drc``, ``power,ir``) before the next whole run. The changes, in commit order:

* 0170c23: a buffer on every partition port, moved to its pin after global
  placement, so the top's joins no longer hang 23 to 32 fF on inner cells.
* 4fb6dfa: hold repaired at FF in sessions with that corner loaded alone,
  with 10 ps of margin after the tree and 8 ps after routing, padding no
  path with under 100 ps of setup at FF.
* d78e53c and 55b1060: M2 rails over the M1 rails, which cap the grid's V1
  cuts, eight M5 strap pairs over each staging SRAM, and the prefetcher's M5
  straps shifted 0.2 um so that none is cut at an SRAM halo.
* e98d679: the abstracts' obstructions cleared over each edge pin.
* cc7fa33: the top's trunk given its wide wires before the tap balance, and
  delay cells added one at a time and measured.
* f16b48c: the top's grid fed from 16 um bump pads on a 50 um pitch for each
  rail, with the source points on every strap under a pad, eight M9 pairs of
  1.6 um in each 50 um, M8 pairs at 5.2 um and M7 pairs at 5.4 um.
* The scan chain 40 ports timed on ``ring_clk`` (constraints).

The figures before and after are listed below. Sign-off figures are from
``--only`` runs on these layouts; the flow's figures are its own timing at
SS on extracted wires.

=============================  ===================  =====================
Item                           Before               After
=============================  ===================  =====================
Slice hold at FF (sign-off)    -17.2 ps, 107 ends   +10.6 ps
Slice setup (sign-off)         +32.5 ps             +31.8 ps
Slice port buffers             43 bare ports        0
Slice V1.S.3                   18 markers           0
Prefetcher hold at FF          -19.3 ps, 457 ends   +6.2 ps
Prefetcher setup (sign-off)    not read             +17.0 ps
Prefetcher port buffers        23 bare ports        0
Prefetcher V1.S.3              34 markers           0
Prefetcher IR drop, VDD        3.78%                0.67%
Prefetcher IR drop, VSS        2.35%                0.68%
Top taps                       297.9 to 320.7 ps    302.3 to 312.2 ps
ST2 tree                       221 to 228 ps        195 to 203 ps
Slice tree                     193 to 221 ps        187 to 218 ps
Top slew and load faults       50 and 6             0 and 0
=============================  ===================  =====================

The top's IR drop after the new grid was not measured in this round, since
sign-off reads each partition's power from that partition's own run on the
same GDS, which a scratch build did not have. It is measured in the next
whole run. The top's router leaves 20 markers on M5 beside the handler pins,
from the M2 rails.
