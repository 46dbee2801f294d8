Partition trial placement
=========================

The partition at EB_DEPTH 24 went through floorplan, grid, scan swap, placement and stitching, with the first constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 190.08 x 22.14 um (core 187.92 x 19.98 um)
   * - Cells after placement
     - 10,338 plus taps, 60.2% utilization, SLVT 4.5%
   * - Scan chains
     - 1,858 flops (rx_clk_0), 1,858 (rx_clk_1), 592 (core_clk)
   * - Setup WNS / TNS at SS
     - -60.9 ps / -6,232 ps

Every failing path ends at a transmit output.
The worst, ``u_tx_lane_0.phy_data[46]`` to ``phy_tx_data_0[46]``, spends 85 ps in the scan flop to QN, 17 ps in the inverter that restores Q and 40 ps in the port buffer, and arrives at 142 ps against 70 ps required.
With ideal clocks the forwarded clock's matched delay is not counted, so this run overstates the miss, but it also showed that the matched delay had been sized for a plain flop (62 ps) and not for the scan flop with its inverter.
We lengthened the forwarded clock's delay to about 104 ps (two more buffers) and made the placement count the forwarded path; the next partition run shows the result.

The other groups met: core_clk +56.0 ps, the crossing bound +34.6 ps, rx_clk +165 ps and more.
The die is 22 um tall, against the plan's 41 um, because the partition has 9,156 cells instead of 24,000.
