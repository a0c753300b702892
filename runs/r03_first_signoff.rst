..
   ============================================================================
   r03_first_signoff.rst: first whole sign-off of every level
   ============================================================================

========================
r03 First Sign-off
========================

The sign-off command ran whole at every level, in both modes, on the first
routed layouts (layout commits fa523f6 and a3de1bf, configuration at
1f579bb), the slice first, then the prefetcher, then the top. No level
passed. The failing checks are listed below with the sign-off report's lines.

Slice (23 checks passed):

.. code-block:: text

   FAIL  structure    fail constant_output: fill_out_sel[3]
                      fail unread_input: 25 unread inputs: core0_cmd_data[24] ... and 20 more
   FAIL  electrical   fail port_buffers: 43 ports meet logic with no buffer or pad between
   FAIL  slack        fail hold/func/FF: -0.01723 ns, u_fill.write_data[247] to
                           u_core3.u_sram_even.u_ram/wd_in[247]; 107 of 7908 endpoints miss
                      fail hold/func/TT: -0.000657 ns, core0_cmd_data[9] to u_core0.head_cmd[9]
   FAIL  drc          fail rule/V1.S.3: 18 markers, first at (48.85, 139.88)
   ERROR record       runs/signoff.csv has no row for pwe_slice

Prefetcher (22 checks passed):

.. code-block:: text

   FAIL  structure    fail unread_input: test_mode
   FAIL  electrical   fail port_buffers: 23 ports meet logic with no buffer or pad between
   FAIL  slack        fail hold/func/FF: -0.01929 ns, u_response.stage2_data[90] to
                           u_staging.g_sram[1].u_sram.u_ram/wdata_in[26]; 457 of 9198 endpoints miss
   FAIL  ir           fail drop/VDD: 3.7791 % (at most 0.8), 26.5 mV
                      fail drop/VSS: 2.3544 % (at most 0.8), 16.5 mV at a staging SRAM
   FAIL  drc          fail rule/V1.S.3: 34 markers

Top (23 checks passed):

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 50 pins over; worst u_slice0/ret_in_addr[30] 0.4063 ns (at most 0.2842)
                      fail capacitance/func/SS: 6 pins over; worst u_slice1/ret_out_credit[11] 24.94 fF
   FAIL  slack        fail setup/shift/SS: -1.5371 ns, scan_in[40] to u_hub.u_ring_node.ring_out[5]/SI
                      fail hold/shift/FF: -0.033043 ns, rst_n to u_hub.u_core_reset.u_sync.stage1/D
                      fail hold/func/FF: -0.00968 ns, scan_in[35] to u_slice3/scan_in[3]
   FAIL  crossings    fail unlisted/func: u_hub.u_ring_node.scratch[31] (ring_clk) to scan_out[40] (clk)
   FAIL  ir           fail drop/VDD: 12.905 % (at most 2.2), 90.3 mV at u_prefetch
   FAIL  routing      fail rules/Lef58EolKeepOut/M4, M5, M6: 7,376 markers at the partitions' edge pins
   FAIL  drc          fail rule/V1.S.3: 37 markers; rule/V4.S.1-2-3: 7 markers
   FAIL  levels       both partitions' runs say FAIL

The causes, found from these lines, were the following. The partitions' ports
had no buffers of their own, so the top's joins loaded the partitions' inner
cells. Hold was repaired with both corners in one session, where the fast
corner saw the slow corner's arrivals, so the SRAM data pins missed their
50 ps hold at FF. The grid's V1 cuts had no M2 cap (V1.S.3). The prefetcher's
grid left a strap cut at an SRAM halo and only one or two straps over each
narrow staging SRAM. The top's grid fed each bump at one point through lone
M9 straps. The abstracts covered each edge pin with the obstruction of the
wire behind it, which the top's checker counted as an end-of-line keep-out.
Scan chain 40, which shifts on ``ring_clk``, was timed on ``clk``. The
structure items are intended and were listed under ``[[allow]]`` with their
reasons. The fixes are recorded in r04.
