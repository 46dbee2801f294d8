Top trial placement
===================

The top's first netlist (38,520 cells) was placed with the partition's trial views (190.08 x 22.14 um), giving a die of 1,589.76 x 158.76 um.

.. list-table::
   :header-rows: 1

   * - Clock
     - Failing endpoints
     - WNS (ps)
     - TNS (ps)
   * - core_clk
     - 236
     - -283.8
     - -24,060
   * - tx_fclk_N, each lane
     - 68
     - -75 to -82
     - about -4,600
   * - rx_clk_N
     - 0
     - +210
     -

The core_clk misses come from the deskew's central control, whose step register reaches a lane up to 800 um away and comes back in one cycle: about 630 ps of wire and 400 ps of logic.
The configuration block and the reset fan-out were next.
The tx_fclk misses are the partition's clock-to-output against an ideal forwarded clock, as in the partition's own trial.
The fix is in the RTL: each crossing hop becomes a register-to-register wire, with the lanes reporting their state ahead of the centre's step.

Global route over the crossing band (the plan review's finding 11), at the centre cut:

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Usable tracks
     - Usage
   * - M2
     - 461
     - 1,317
     - 35%
   * - M4
     - 762
     - 1,485
     - 51%
   * - M6
     - 533
     - 1,077
     - 50%

91 edges in the band were over capacity (350 over the die), clustered around the central control in the deskew band at x 700 to 900 um, and every one still had free tracks on other layers.
Placement added about 24,000 repeaters on the cross-die wires.
Static drop estimated at placement was 0.70% on VDD and 0.68% on VSS, without the partitions' own current, since their trial views carry no power.
