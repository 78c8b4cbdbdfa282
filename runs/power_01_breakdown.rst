Power run 01: where release 1.1's power goes
============================================

``make power-report`` read the sign-off runs of release 1.1 (layouts tile_10 and top_22, the clean
build of commit fe78634): sign-off's routed database, its SS parasitics and the activity of its
workload run, at SS. It times each cell as sign-off's power check does, so its totals equal that
check's to the last digit shown (tile 9.872 mW, top 88.651 mW). The shift figures take the
activity of ``make ir``: every scan flop toggling once a 200 MHz shift period, all gates open.
The full reports are in runs/power_01.txt.

Each cell's power is split as follows. A register's clock pin share is its internal power with
every other pin held still. Tree cells and clock gates are those that sign-off's power check
groups as clock cells. Cells that carry no unit in their name (tree, repair and hold buffers, and
logic that synthesis left at a shared level) take the unit of the named cells that they drive.
Leakage is kept apart from every group.

Tile at the workload
--------------------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Clock tree buffers and inverters
     - 2.264
     - 22.9%
   * - Clock gates
     - 0.064
     - 0.6%
   * - Registers' clock pins
     - 1.879
     - 19.0%
   * - Registers' data and outputs
     - 2.280
     - 23.1%
   * - Combinational logic
     - 3.212
     - 32.5%
   * - Leakage (RVT 0.070, LVT 0.073, SLVT 0.030)
     - 0.173
     - 1.8%
   * - Total
     - 9.872
     -

By unit the input VC buffers take 2.82 mW, the monitor and range table 1.88, link control 1.49,
the port buffers 0.82 (the input buffers drive the write buses of every VC entry), the output
ports 0.82, the boundary FIFOs 0.80, the crossbar 0.64, the allocator 0.40 and route compute
0.13 mW.

The clock network is the largest item, and within it the ungated registers:

- 9,869 of the 11,567 registers (85.3%) stand behind a clock gate. Their mean enables at the
  workload are 0.030 for the VC buffer entries (92 gates, 6,376 registers), 0.111 for the
  boundary FIFO entries, and 0.001 or less for the range table, the queues and the monitor's
  stages. Their clock pins take 0.28 mW in all.
- The other 1,698 registers take fab_clk or cpl_clk on every edge. Their clock pins take
  1.60 mW, and the 200 leaf buffers that drive them and the gates another 1.37 mW. Most of these
  registers have an enable in the RTL that synthesis built as a multiplexer: the local port's
  page and data words (176 bits), the monitor's open heads (92 bits, toggling on 0.3% of edges)
  and its two data stages (128 bits), the chiplet transmit word (64 bits), the allocator's credit
  counts and owners, and the VC buffers' pointers. The output ports' flit registers (5 x 64 bits)
  load on every edge.
- The tree from the pin to the leaves has 11 to 13 levels and 336 to 346 ps of latency. Its
  upper levels carry delay buffers of fanout one or two that balance the ungated leaves against
  the gated branches, under a skew limit of 30 ps.

Top at the workload
-------------------

The top draws 88.651 mW, of which 78.976 mW is the eight tiles (each at its own run's
9.872 mW), 0.329 mW the PHYs' outputs and 9.346 mW the top's own cells:

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Clock taps, trunks and delay chains
     - 4.372
   * - Link registers' clock pins
     - 1.282
   * - Other registers' clock pins
     - 0.279
   * - Registers' data and outputs
     - 0.671
   * - Port buffers (driving the wires between tiles)
     - 1.854
   * - Other combinational logic
     - 0.238
   * - Leakage (RVT 0.022, LVT 0.066, SLVT 0.506)
     - 0.594

1,283 of the top's 2,879 registers are gated (the violation log and the configuration words,
with mean enables of 0.000 and 0.016). The 1,360 link registers take fab_clk on every edge.
Of the clock network, the balance's SLVT delay cells take 0.74 mW and the trunk repeaters
1.6 mW. SLVT cells hold 85% of the top's leakage: the repair's buffers on the port paths,
the port buffers and the delay cells.

At shift activity
-----------------

The tile draws 8.493 mW, of which 3.79 mW is the registers' data and outputs and 4.00 mW
combinational logic, the crossbar (1.73 mW) foremost. The top draws 73.915 mW, 67.943 of it in
the tiles and 5.971 mW in its own cells. ``make ir`` reads 8.630 mW for the tile, which agrees,
and 4.169 mW for the top's own cells, 30% under this report. ``make ir`` loads each net with
its wire capacitance alone and no input slew, where this report reads sign-off's SPEF and port
settings; the difference was not traced further.

What the breakdown points at
----------------------------

- Tile clock network: the ungated registers with enables, and the balancing buffers above them.
- Top: the SLVT cells (leakage and the SLVT share), the balance's delay cells, and the link
  registers' clock pins.
- Hold buffers at both levels: 2,087 at the tile and 1,761 at the top, BUFx2 to BUFx4.
