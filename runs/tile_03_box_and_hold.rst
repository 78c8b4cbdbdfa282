Tile runs 03 to 05: box size and hold after extraction
======================================================

Runs 03 to 05 went from synthesis to the tile's views with the constraint fixes of runs 01 and 02.
The monitor and local port RTL changed between them, so each synthesized afresh (23,663 to 24,209
cells).

Box size
--------

The floorplan grew the netlist's area by 1.02 before dividing by 0.62, so the finished L reached
67.8% in run 01. Run 03 sized the box with the growth of run 01 (1.14) and finished at 58.9%
(6,308.2 um2 on 10,713.4 um2 of rows, side 120.96 um), because its netlist grew by only 1.11 once
repair no longer fought the test-mode and scan paths. The growth is now 1.11, which gave a side of
118.80 um and 61.3% at finish in run 05. The side steps by 2.16 um, about 3.5% of the L's area,
and the next smaller box (116.64 um) would have finished near 63.5%.

The placed congestion map of run 05 peaks near 60% over the crossbar, north-east of the notch
corner, and global routing has no overflow.

Hold after extraction
---------------------

Setup met at every stage of runs 03 to 05. Hold met at the route stage's estimate and failed after
extraction at finish:

.. code-block:: text

   run 03  route: worst slack min   5.7   finish: -31.6  mesh_w_rx_data[26] -> u_input_west
   run 05  route: worst slack min   6.5   finish: -47.3  scan_in[0] -> u_input_east ... entry_route[1] (slow corner)
                                                 -9.6  mesh_w_tx_credit[1] -> u_output_west/credit_return[1]
                                                 -9.2  scan_in[22] -> u_ingress_fifo

These are port inputs with a minimum delay of 0 at the mean clock arrival, reaching flops whose
clock comes 40 to 50 ps after the mean, over short wires. The global-route estimate gave those
wires more delay than extraction does. Run 04 raised the route stage's hold margin from 5 to 40 ps.
That inserted 6,297 hold buffers (36,325 cells, 66.3% at finish) and still left -9.5 ps, so it was
taken back. The next step is a hold repair on the extracted parasitics after detailed routing,
with an incremental route of the touched nets.

.. list-table::
   :header-rows: 1

   * - run
     - box side (um)
     - finish cells
     - finish area (um2)
     - L at finish
     - setup WNS (ps)
     - hold worst (ps)
   * - 01
     - 112.32
     - 28,688
     - 6,253.1
     - 67.8%
     - -1384.1
     - -17.0
   * - 03
     - 120.96
     - 30,720
     - 6,308.2
     - 58.9%
     - 0.0
     - -31.6
   * - 04
     - 118.80
     - 36,325
     - 6,843.5
     - 66.3%
     - 0.0
     - -9.5
   * - 05
     - 118.80
     - 30,900
     - 6,333.9
     - 61.3%
     - 0.0
     - -47.3
