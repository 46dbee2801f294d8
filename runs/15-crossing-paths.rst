Long crossing paths for sign-off's extraction
=============================================

Run 14's one slack miss at sign-off was the 700 um path from ``u_transmit_map.beat_input[998]`` to ``beat_cross[998]``, -29.5 ps at SS on two endpoints, which the flow read above +10 ps (run 14, section A crossing path that the flow's extraction reads short).

First the route stage's setup repair was given a margin of 40 ps instead of 10, on the flow of commit 0d2f5cd.
It found 1,102 endpoints within the margin, 1,088 of them transmit outputs whose slack the forwarded clock sets, resized one cell and stopped, reporting that further steps cost more area than they gained.
The layout came out as run 14's, so the margin alone fixes nothing.

The route stage now steps every inverter and buffer on a register path within 40 ps of setup at SS up one drive strength of the same kind and flavour, once each, before hold repair and the second route (commit 2f8413f).
The transmit outputs are left out.
On this layout that was 41 cells, and the rebuilt top (from the route stage on, at eight threads) was run through sign-off's slack checks alone (`signoff run signoff/rugby_lphy.toml --only slack -j 4`, its own output folder).

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 14
     - Run 15
   * - setup, func SS
     - -29.5 ps, ``beat_input[998]`` to ``beat_cross[998]``, 2 endpoints
     - +14.1 ps, ``u_pair_3/rx_valid_0`` to ``gen_lane[6].u_deskew_lane.status_sds[0]``
   * - setup, func TT and FF
     - +225.5 and +281.7 ps
     - the same
   * - output setup, func SS
     - +58.8 ps, ``phy_tx_start_9``
     - the same
   * - hold, func and shift FF
     - +4.9 ps, ``u_transmit_map.tx_data[153]`` to ``u_pair_1/tx_data_0[25]``
     - the same
   * - hold, func SS
     - +36.1 ps
     - the same

All 42 slack items pass; the 43rd, the pending row that run 14 left for this path, fails only because nothing fails under it, and the row is removed.
The flow's own final timing is unchanged at setup +0.2 ps (SS) and +6.0 ps (FF), on the transmit outputs in its own timer.

The own checks and simulations were run on this layout (`make own-checks`, `make tx-outputs`, `make simulations SIM_STAGE=final`, with the routed partition of run 09).
Every own check passes except flat shift-mode hold, with the figures of run 14: flat func setup +16.3 ps at SS and +16.2 ps at FF, hold +2.5 ps; flat shift hold -14.3 ps at SS and -102.0 ps at FF; rx_clk insertion 329.0 ps over every sink; core_clk insertion 580.7 ps and skew 73.3 ps across the levels, 24.4 ps in a partition; utilization 56.5%; channels 8.064 um.
Scan shift passed through all 3 partition chains and all 32 top chains (48,285 flops), the four-state check saw no unknown control output in 1,000 edges, and the transmit latency was 5 cycles in x16 and 5 and 6 for the halves of an x8 beat.

Not run on this layout: the rest of the sign-off command (drc, lvs, routing, the drop and the constraint audits ran on run 14's layout, which differs from this one by the 41 resized cells and their wires).
