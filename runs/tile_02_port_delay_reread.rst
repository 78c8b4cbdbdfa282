Tile run 02: port delays kept from the first constraint read
============================================================

The clock tree stage was rerun with the run 01 fixes on the restructured monitor (23,663 cells
from synthesis, box side 118.80 um).

Failing paths
-------------

.. code-block:: text

   cts_wns.rpt:  wns max -125.5   worst slack min -46.1
   u_router/u_input_south/g_vc[1].u_buffer/g_entry[3].entry_data[56]$_DFF_P_ -> scan_out[0]
          fab_clk  -125.5
   scan_in[17] -> u_router/u_input_north/g_vc[1].u_buffer/g_entry[2].entry_data[5]$_DFF_P_
          fab_clk  -124.8   (12 hold buffers, 442 ps at the slow corner)
   scan_in[21] -> u_monitor/u_record/lost[4]$_DFFE_PP_
          fab_clk, hold, fast  -46.1   (input external delay counted from 0.0, clock at 210.2)

Diagnosis
---------

The clock tree script reads the merged constraints before the tree and again after it. The ports
with several clocks (test_mode, scan_en, scan_in, scan_out) are set with -add_delay, and a delay
with a reference pin does not replace one without it, so the first read's delays, counted from the
ideal clock edge, stayed beside the new ones. Hold repair then padded every scan input against an
edge that no register sees, and setup on those inputs failed. Sign-off reads each mode once and
does not see this.

Fix
---

The merged constraints now remove the delays of those ports for every clock before setting them.
Reading the file twice into the old database gave the hold path of scan_in[21] a clock network
delay of 179.7 ps instead of 0, and scan_out[0] met setup by 193.9 ps where it had failed by
125.5 ps.
