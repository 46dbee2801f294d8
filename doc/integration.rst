Integration notes
=================

rugby-lphy is handed to the chip as one hard block, ``rugby_lphy``, of about 1,590 x 178 um.
It sits in the strip between the PHY on its south long edge and the link layer on its north edge, with lane 0 at the west end.
Inside it, eight copies of the hardened partition ``lphy_lane_pair`` sit along the south edge, and the top's logic and sixteen SRAMs fill the rest.
The outline is an estimate until RTL freeze, when the trial's global route fixes it.
What the block does at its ports is given in Interface, and its design in Specification.

Views
-----

``make views`` writes every view below from the routed databases of both levels.
No routed database exists yet, so none of these views exists yet.
The constraints are the exception, since the SDC of each level and mode stands in constraints/ already (``rugby_lphy_func.sdc``, ``rugby_lphy_shift.sdc`` and the two of ``lphy_lane_pair``).
The PHY's timing view is written from the port budgets, not from a layout, and does not exist yet either.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Contents
   * - GDS
     - top, partition
     - Full layout. The top's GDS holds the partition's.
   * - LEF
     - top, partition
     - Abstract with pins and obstructions, up to M7 for the top and M6 for the partition
   * - Liberty
     - top, partition
     - Timing model at each corner that sign-off times: SS (0.63 V, 100 C) and FF
   * - Netlist
     - top, partition
     - Final Verilog netlist, with the partition as one module instantiated eight times
   * - SPEF
     - top, partition
     - Extracted parasitics at each corner
   * - SDC
     - top, partition
     - Constraints for each mode, ``func`` and ``shift``
   * - PHY timing view
     - PHY
     - Liberty of the PHY as a black box, holding the PHY's side of the budgets below
   * - Pin order
     - top
     - Every pin of the top, by edge, from west to east

The deskew SRAM has a typical view only.
Timing through it, and the SRAM power in the IR-drop figures, are therefore estimates.

Clocks and resets
-----------------

The chip must provide these.

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``core_clk``
     - 1.0 GHz from the chip PLL. The block is timed with 30 ps of setup and 10 ps of hold uncertainty. Its insertion inside the block is up to 595 ps, as its Liberty reports.
   * - ``rx_clk_N``
     - From the PHY, 1.0 GHz within 300 ppm, one per lane, asynchronous to core_clk and to every other lane. It may stop while ``rx_rst_n_N`` is low.
   * - ``scan_clk``
     - 100 MHz, in shift mode only
   * - ``core_rst_n``
     - Active low, asserted asynchronously, at least 16 core_clk cycles long with core_clk running
   * - ``rx_rst_n_N``
     - From the PHY, active low, asserted asynchronously, at least 16 core_clk cycles long and with 8 rising edges of rx_clk_N while it is low
   * - ``scan_mode``
     - Static, 0 in function and 1 in shift mode

``tx_fclk_N`` is an output, core_clk inverted and forwarded with lane N's transmit data.

Each input is timed as driven by a BUFx4_ASAP7_75t_R, and each output as loading 10 fF.
The chip's drivers must be at least that strong and its loads no larger.

Test
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, every flop of the block shifts on scan_clk, and the block's resets are held inactive.
Every port has an input or output delay of 0 to 3 ns on scan_clk in that mode.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in`` and ``scan_out`` bits)
     - Contents
   * - 0 to 15
     - Receive side of lane N
   * - 16 to 23
     - Core side of partition ``u_pair_p`` (chain 16 + p)
   * - 24 to 31
     - The top's own flops

The SRAMs are not in any chain.
ASAP7's scan flop has only an inverted output, so a chain may hand out its bits inverted.
Each chain's length and polarity are recorded with the first scan insertion, and the pin-order view lists its ports.

PHY timing
----------

These are budgets at the block's pins in functional mode, at every corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Meaning for the PHY
   * - ``phy_rx_data_N``, ``phy_rx_hdr_N``, ``phy_rx_valid_N``, ``phy_rx_start_N``
     - Input delay 0.12 to 0.40 ns to ``rx_clk_N`` at the pin
     - Each word must reach the pins between 120 and 400 ps after the rx_clk_N edge that launches it
   * - ``phy_tx_data_N``, ``phy_tx_hdr_N``, ``phy_tx_valid_N``, ``phy_tx_start_N``
     - Output delay -0.10 to 0.40 ns to ``tx_fclk_N``
     - The PHY gets 400 ps of setup and 100 ps of hold around each rising edge of tx_fclk_N at the pins

The block holds each lane's transmit pins within 40 ps of its tx_fclk_N at the partition edge, 3.24 um inside the die edge, and gives the data and clock pins the same port buffers below it.
The PHY must carry data and forwarded clock from the pins to its own flops with the matching that its side of the budget needs, in both directions.

Link-layer timing
-----------------

Every ``ll_`` port is registered in the block and timed on core_clk.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the block's pins
   * - ``ll_tx_data``, ``ll_tx_valid``, ``ll_tx_cfg``
     - Input delay 0 to 0.50 ns. The link layer and the channel may take 500 ps, and an input may change right at the edge.
   * - ``ll_tx_ready``, ``ll_tx_cfg_ready``, ``ll_rx_data``, ``ll_rx_valid``, ``ll_rx_flit_start``, ``ll_rx_cfg``
     - Output delay 0 to 0.50 ns. The channel and the link layer's setup get 500 ps, and the link layer's hold must be met at 0.

The budgets count from the mean arrival of core_clk at the block's ``ll`` registers, which the block's Liberty gives.
The chip's clock tree must clock the link layer's registers at that arrival, or take the difference out of the link layer's 500 ps.

Pin order
---------

The pin-order view is the exact list.
These rules set it.

- South edge: lanes in the PHY's bump order, lane 0 at the west. Lane N's pins lie in its half of ``u_pair_p`` (p = N / 2, rounded down), local lane 0 to the west.
- South edge, within a lane: ``rx_clk_N`` beside the lane's receive data pins, ``tx_fclk_N`` beside its transmit pins, and ``rx_rst_n_N`` with the receive group.
- North edge: bits 64 N + 63 to 64 N of ``ll_tx_data`` and ``ll_rx_data`` directly above lane N, and bits 2 N and 2 N + 1 of ``ll_rx_flit_start`` with them.
- North edge, above each partition ``u_pair_p`` between its two lanes: the ``scan_in`` and ``scan_out`` bits of chains 2p, 2p + 1 and 16 + p, and of one of the top's chains.
- North edge, middle: ``core_clk``, with ``core_rst_n``, ``ll_tx_valid``, ``ll_tx_cfg``, ``ll_tx_ready``, ``ll_tx_cfg_ready``, ``ll_rx_valid``, ``ll_rx_cfg``, ``scan_clk``, ``scan_mode`` and ``scan_en`` beside it.

The ``ll`` bits therefore sit above the lanes that carry them in x16 without reversal, and the link layer should place its own registers the same way.

What the link layer must do
---------------------------

- Present a data beat only in a cycle in which ``ll_tx_ready`` is high, and a configuration beat only in a cycle in which ``ll_tx_cfg_ready`` is high. Both are registered, so the link layer knows a cycle ahead which kind of beat each cycle takes, and the two are never high together.
- Present a data beat in every cycle in which ``ll_tx_ready`` is high. At 64 GT/s this means sending its own idle flits when it has nothing else. A cycle with ready high and no beat goes out as zero data, at either rate, and is counted in ``MISSING``.
- Take each read response from the ``ll_rx`` beat that has ``ll_rx_cfg`` high, and not as receive data. Since ``ll_tx_cfg_ready`` stays low until the response has gone, one read at most is outstanding and responses come in order.
- Ask the far end, through its own link layer, to write ``CTRL.RETRAIN`` whenever this block's receive lanes are down: after a core reset, after a receive reset of an active lane, and after any change to width, reversal, rate, seeds or scrambling.
- Read ``ll_rx_flit_start`` from the first valid beat on. Flits start at the first data word after SDS.

Power
-----

The block's static IR drop is signed off at 2% per rail, 1.0% in the partition's grid and 1.0% in the top's, with each SRAM at no less than 2 mW.
The drop of the chip's grid above the block comes on top of that figure.
