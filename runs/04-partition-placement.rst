Partition placement with the forwarded path counted
===================================================

The second partition run counts the forwarded clock honestly and places the launch flops at their pins.
With ideal clocks, each tx_fclk generated clock now takes the delay of its forwarded path (the inverter, four buffers and the port buffer, traced from the port back to the clock net) as source latency, 140.3 ps late and 122.1 ps early at SS.
The launch flops and their Q inverters take the forward cells' threshold flavour (RVT), sit within 1.46 um of their pins, and no scan chain ends on one.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 02
     - This run
   * - WNS / TNS
     - -60.9 / -6,232 ps
     - +26.8 / 0 ps
   * - tx_fclk_0 / tx_fclk_1 slack
     - -70.8 / -82.4 ps
     - +46.7 / +49.8 ps
   * - Data behind the forwarded edge, lane 0 / lane 1
     - not meaningful
     - 5.0 / 1.9 ps (late), within 40 ps
   * - Cell area, utilization
     - 2,247 um2, 60.2%
     - 2,252 um2, 60%

The worst path is now the 800 ps bound on the rx_clk to core_clk crossing, at +26.8 ps.
The data-to-clock match rests on the tree driving the forward inverter from the same leaf as the launch flops, so it is an estimate until the tree is built and routed.
Utilization is 60% against the specification's 58%: the core was sized at 57% from the synthesized area, and port buffers and repair added the rest.
